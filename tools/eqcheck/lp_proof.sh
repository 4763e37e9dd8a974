#!/bin/bash
# ============================================================================
# lp_proof.sh  One proof of release 1.3 against release 1.2
# ============================================================================

set -euo pipefail

part=$1
work=$2
golden=$(realpath "$3")
candidate=$(realpath "$4")
models=$(realpath "$5")
threads=$6
shift 6
libs=("$@")

tools=$(realpath "$(dirname "$0")")

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The memory proofs read the models, which the macros' views would replace.
cell_libs=()
for lib in "${libs[@]}"; do
    case $(basename "$lib") in
        fakeram*) ;;
        *) cell_libs+=("$lib") ;;
    esac
done

lib_flags() {
    for lib in "$@"; do
        printf -- '--lib\n%s\n' "$lib"
    done
}

lib_list() {
    local list
    list=$(printf "'%s', " "$@")
    echo "${list%, }"
}

mapfile -t all_flags < <(lib_flags "${libs[@]}")
mapfile -t cell_flags < <(lib_flags "${cell_libs[@]}")

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Reference of the golden: word cells, nothing optimised
reference() {
    local top=$1 out=$2
    shift 2
    gatesyn ref --top "$top" --findings "$out.findings" -o "$out" "$@"
}

# Candidate as generic gates before optimisation. --block keeps every
# register that is read, constant ones too, so that the candidate powers up
# as its RTL does.
gates() {
    local top=$1 out=$2
    shift 2
    gatesyn --top "$top" --block --registers keep --same-polarity --provable \
        --mem-max-bits 70000 --threads "$threads" \
        --dump "blast=$out" --stop-after blast "$@"
}

# Job from a template
job() {
    local template=$1 out=$2
    shift 2
    sed -e "s|@THREADS@|$threads|" "$@" "$tools/$template" > "$out"
}

# The checker's verdict; only exit 0 passes.
check() {
    local folder=$1
    (cd "$folder" && eqcheck --config job.yaml)
}

# Flat design for induction, with clock gates as enables. The units' own
# assertions are dropped, since the unit's inputs are free here.
formal() {
    local top=$1
    shift
    (cd "$work" && yosys -q -p "read_slang --top $top $tools/lp_gate_cell.v $*; \
        hierarchy -top $top; delete t:\$check a:src=*$top.sv* %d; \
        proc; flatten; opt_clean; write_json in/flat.json")
    python3 "$tools/lp_gate_enables.py" "$work/in/flat.json" "$work/check.json" ICGx1_ASAP7_75t_R
    sed -e "s|@TOP@|$top|" "$tools/lp_check.sby" > "$work/check.sby"
    (cd "$work" && sby -f check.sby)
}

# Golden unit renamed, so that both releases stand in one design
rename() {
    local module=$1 out=$2
    sed -e "s/^module $module /module golden_$module /" "$golden/$module.v" > "$out"
    grep -q "^module golden_$module " "$out"
}

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

case $part in

    # The changed units and the memories are boxes. The pins that 1.3 adds
    # are tied in the golden to the nets that 1.3 gives them, so that the
    # boxes pair.
    top)
        boxes=()
        for module in mvr_cand_ram mvr_msg_ram mvr_edge_ram mvr_cost mvr_decide mvr_stream_out; do
            boxes+=(--blackbox "$module")
        done
        reference mvr "$work/in/golden.v" "${all_flags[@]}" "${boxes[@]}" "$golden"/*.v
        # only for its box file, which has the pins that 1.3 adds
        reference mvr "$work/in/candidate_ref.v" "${all_flags[@]}" "${boxes[@]}" "$candidate"/*.v
        gates mvr "$work/in/candidate.gates.v" "${all_flags[@]}" "${boxes[@]}" "$candidate"/*.v
        tclsh "$tools/lp_tie.tcl" "$work/in/golden.v" "$work/in/golden_tied.v" \
            -and lp_decision_0 '\u_seq.slot_work' '\u_seq.is_decision' \
            mvr_cand_ram test_enable scan_en \
            mvr_msg_ram test_enable scan_en \
            mvr_edge_ram test_enable scan_en \
            mvr_cost reset core_reset \
            mvr_decide decision_0 lp_decision_0 \
            mvr_stream_out scan_en scan_en
        job lp_top.yaml "$work/job.yaml" -e "s|@LIBS@|$(lib_list "${libs[@]}")|"
        check "$work"
        ;;

    # 1.3 with beat inputs cleared while beat_valid is low, against 1.2 as
    # it is (output) and against itself (output-mask).
    output|output-mask)
        if [ "$part" = output ]; then
            reference lp_output_unit "$work/in/golden.v" "${cell_flags[@]}" \
                "$tools/lp_units.v" "$golden/mvr_stream_out.v" "$golden/mvr_clock_gate.v"
        else
            reference lp_output_unit "$work/in/golden.v" "${cell_flags[@]}" -D LOW_POWER \
                "$tools/lp_units.v" "$candidate/mvr_stream_out.v" "$candidate/mvr_clock_gate.v"
        fi
        gates lp_output_unit "$work/in/candidate.gates.v" "${cell_flags[@]}" -D LOW_POWER -D MASK_BEAT \
            "$tools/lp_units.v" "$candidate/mvr_stream_out.v" "$candidate/mvr_clock_gate.v"
        job lp_output.yaml "$work/job.yaml" -e "s|@LIBS@|$(lib_list "${cell_libs[@]}")|"
        check "$work"
        ;;

    decide)
        rename mvr_decide "$work/in/golden_mvr_decide.v"
        formal lp_decide_check "$candidate/mvr_clock_gate.v" "$candidate/mvr_seq.v" \
            "$work/in/golden_mvr_decide.v" "$candidate/mvr_decide.v" "$tools/lp_decide_check.sv"
        ;;

    ring)
        rename mvr_cost "$work/in/golden_mvr_cost.v"
        formal lp_ring_check "$candidate/mvr_clock_gate.v" \
            "$work/in/golden_mvr_cost.v" "$candidate/mvr_cost.v" "$tools/lp_ring_check.sv"
        ;;

    # Two steps on each memory. 1.2's model gives x on rd_out after an edge
    # without an access, which the golden may fill with any value; 1.3's
    # gated clock gives no such edge. First 1.3 on a model that holds rd_out
    # there is shown to be one of 1.2's choices, then that model to act as
    # the project's one behind 1.3's clock gate.
    memory-*)
        memory=${part#memory-}
        wrapper=mvr_${memory}_ram
        macro=$(sed -n "s/^  \(fake[a-z0-9_]*\) u_ram (\$/\1/p" "$candidate/$wrapper.v")
        mkdir -p "$work/model"
        perl -0pe '$n += s/(end else begin\s*\n\s*rd_out <= )\{\d+\{1.bx\}\};/$1rd_out;/g;
                   END { exit($n == 1 ? 0 : 1) }' "$models/$macro.v" > "$work/model/$macro.v"

        for step in hold gate; do
            mkdir -p "$work/$step/in"
        done

        reference "lp_${memory}_memory" "$work/hold/in/golden.v" "${cell_flags[@]}" \
            "$tools/lp_units.v" "$golden/$wrapper.v" "$models/$macro.v"
        gates "lp_${memory}_memory" "$work/hold/in/candidate.gates.v" "${cell_flags[@]}" -D LOW_POWER \
            "$tools/lp_units.v" "$candidate/$wrapper.v" "$candidate/mvr_clock_gate.v" "$work/model/$macro.v"
        job lp_memory.yaml "$work/hold/job.yaml" -e "s|@LIBS@|$(lib_list "${cell_libs[@]}")|" \
            -e "s|@TOP@|lp_${memory}_memory|" -e "s|@GOLDEN_X@|dont_care|"
        check "$work/hold"

        reference "lp_${memory}_memory" "$work/gate/in/golden.v" "${cell_flags[@]}" -D LOW_POWER \
            "$tools/lp_units.v" "$candidate/$wrapper.v" "$candidate/mvr_clock_gate.v" "$work/model/$macro.v"
        gates "lp_${memory}_memory" "$work/gate/in/candidate.gates.v" "${cell_flags[@]}" -D LOW_POWER \
            "$tools/lp_units.v" "$candidate/$wrapper.v" "$candidate/mvr_clock_gate.v" "$models/$macro.v"
        job lp_memory.yaml "$work/gate/job.yaml" -e "s|@LIBS@|$(lib_list "${cell_libs[@]}")|" \
            -e "s|@TOP@|lp_${memory}_memory|" -e "s|@GOLDEN_X@|free|"
        check "$work/gate"
        ;;

    # The list of registers that differ while unread against the assertions
    # that the parts decide and ring prove, and the verdicts of those parts
    # in the logs beside this folder.
    unread)
        grep -v '^#' "$tools/lp_unread.txt" | awk 'NF && ($2 == "decide" || $2 == "ring") { print $1 }' \
            | sort > "$work/listed.txt"
        sed -n 's|.*// unread: \([^ ]*\).*|\1|p' "$tools/lp_decide_check.sv" "$tools/lp_ring_check.sv" \
            | sort > "$work/asserted.txt"
        diff "$work/listed.txt" "$work/asserted.txt"
        for proof in decide:'DONE (PASS' ring:'DONE (PASS' output:'Verdict: EQUIVALENT'; do
            if ! grep -q "${proof#*:}" "$work/../${proof%%:*}.log"; then
                echo "lp_proof.sh: part ${proof%%:*} did not pass" >&2
                exit 1
            fi
        done
        grep -v '^#' "$tools/lp_unread.txt" | awk 'NF { print $1, $2 }' > "$work/report.txt"
        echo "$(wc -l < "$work/listed.txt") listed registers asserted and proved," \
            "$(awk '$2 == "-"' "$work/report.txt" | wc -l) left to the text of 1.2"
        ;;

    *)
        echo "lp_proof.sh: unknown part $part" >&2
        exit 2
        ;;
esac
