# ============================================================================
# lp_gate_enables.py  Clock gates as flip-flop enables, for induction
# ============================================================================

import json
import sys

design_path, out_path, gate_cell = sys.argv[1:4]
design = json.load(open(design_path))

for module_name, module in design["modules"].items():
    cells = module.get("cells", {})

    # clock gates, by the bit of their gated clock
    gates = {}
    for cell_name in [name for name, cell in cells.items() if cell["type"] == gate_cell]:
        pins = cells[cell_name]["connections"]
        if pins["SE"] != ["0"]:
            sys.exit("%s: the test enable of %s is not tied low" % (sys.argv[0], cell_name))
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
        del cells[cell_name]

    # flip-flops behind them
    moved = 0
    for cell_name, cell in cells.items():
        pins = cell["connections"]
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        if cell["type"] != "$dff":
            sys.exit("%s: %s is a %s behind a clock gate" % (sys.argv[0], cell_name, cell["type"]))
        clock, enable = gates[pins["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        moved += 1

    # a gated clock must reach flip-flops alone
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                sys.exit("%s: gated clock reaches %s.%s" % (sys.argv[0], cell_name, pin))

    if gates:
        print("%s: %d clock gates, %d flip-flops take their enables" % (module_name, len(gates), moved))

json.dump(design, open(out_path, "w"))
