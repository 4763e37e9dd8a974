#!/usr/bin/env python3
# ============================================================================
# handoff_netlist.py  Hand-off netlist against sign-off's gate-level netlist
# ============================================================================

import fnmatch
import re
import sys

PHYSICAL_ONLY = ["TAPCELL*", "FILLER*", "DECAP*"]
DECLARATIONS = ("input", "output", "inout", "wire")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    # Split on semicolons outside escaped names, which end at white space.
    part = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            part.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(part).strip()
            part = []
        else:
            part.append(char)
        index += 1
    if "".join(part).strip():
        yield "".join(part).strip()


def normal(text):
    return re.sub(r"\s+", "", text)


def connections(body, where):
    found = {}
    index = 0
    while True:
        match = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(").search(body, index)
        if not match:
            return found
        depth, end = 1, match.end()
        while depth:
            if end >= len(body):
                raise SystemExit(f"handoff-netlist: FAIL, unbalanced connection in {where}")
            char = body[end]
            if char == "\\":
                while end < len(body) and not body[end].isspace():
                    end += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            end += 1
        found[match.group(1)] = normal(body[match.end():end - 1])
        index = end


def read_netlist(path):
    modules = 0
    ports = set()
    wires = set()
    instances = {}
    dropped = 0
    for statement in statements(strip_comments(open(path).read())):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in DECLARATIONS:
            target = wires if head == "wire" else ports
            target.add(normal(statement))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"handoff-netlist: FAIL, {path} holds a statement that does not parse: {statement[:80]}")
        cell, name, body = match.groups()
        if any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL_ONLY):
            dropped += 1
            continue
        if name in instances:
            raise SystemExit(f"handoff-netlist: FAIL, {path} has instance {name} twice")
        instances[name] = (cell, connections(body, f"{path} instance {name}"))
    if modules != 1:
        raise SystemExit(f"handoff-netlist: FAIL, {path} holds {modules} modules, against one")
    return ports, wires, instances, dropped


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_netlist.py HANDOFF_NETLIST SIGNOFF_NETLIST")
    handoff_file, signoff_file = sys.argv[1:]
    handoff = read_netlist(handoff_file)
    signoff = read_netlist(signoff_file)
    for label, path, (ports, wires, instances, dropped) in (("hand-off", handoff_file, handoff), ("sign-off", signoff_file, signoff)):
        pins = sum(len(pins) for _, pins in instances.values())
        print(f"read: {label} {path}: {len(ports)} port declarations, {len(wires)} wires, "
              f"{len(instances)} instances with {pins} connections, {dropped} physical-only cells left out")

    misses = []
    if handoff[0] != signoff[0]:
        misses.append(f"port declarations differ: {len(handoff[0] ^ signoff[0])} lines in one netlist only")
    if handoff[1] != signoff[1]:
        misses.append(f"wire declarations differ: {len(handoff[1] ^ signoff[1])} lines in one netlist only")
    ours, theirs = handoff[2], signoff[2]
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    if only_ours:
        misses.append(f"{len(only_ours)} instances only in the hand-off netlist, such as {only_ours[0]}")
    if only_theirs:
        misses.append(f"{len(only_theirs)} instances only in sign-off's netlist, such as {only_theirs[0]}")
    differing = [name for name in sorted(set(ours) & set(theirs)) if ours[name] != theirs[name]]
    if differing:
        name = differing[0]
        (our_cell, our_pins), (their_cell, their_pins) = ours[name], theirs[name]
        pins = sorted(pin for pin in set(our_pins) | set(their_pins) if our_pins.get(pin) != their_pins.get(pin))
        shown = ", ".join(f".{pin}({our_pins.get(pin, '-')}) against ({their_pins.get(pin, '-')})" for pin in pins[:3])
        misses.append(f"{len(differing)} instances differ in cell or connections, such as {name} "
                      f"({our_cell} against {their_cell}): {shown}")
    print(f"compared: {len(set(ours) & set(theirs))} instances by name, cell and every pin's connection")

    for miss in misses:
        print(f"  miss: {miss}")
    if misses:
        print(f"handoff-netlist: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("handoff-netlist: PASS")


if __name__ == "__main__":
    main()
