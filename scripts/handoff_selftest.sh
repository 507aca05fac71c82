#!/bin/bash
# ============================================================================
# handoff_selftest.sh -- each hand-off check fails on a bad input
# ============================================================================

# Run from the project's root after make handoff. Every case plants one fault
# in a copy of a built view, or takes the timing model's unmended skeleton,
# and expects the check to fail and to name the fault.
set -u

HANDOFF=${HANDOFF:-build/handoff}
SCRATCH=${SCRATCH:-build/h_handoff/selftest}
ARRIVALS=${ARRIVALS:-build/h_handoff/arrivals}
SKELETON=${SKELETON:-build/h_handoff/model_ss/sdd_strip_ss.skeleton.lib}
ODB=${ODB:-build/sdd_strip/6_final.odb}
DEF=${DEF:-build/sdd_strip/6_final.def}
NETLIST=${NETLIST:-build/sdd_strip/6_final.v}
SPEF=${SPEF:-build/sdd_strip/6_final.spef}
PG_DEF=${PG_DEF:-build/sdd_port_group/6_final.def}
PARTITION_LIB=${PARTITION_LIB:-build/sdd_port_group/views/sdd_port_group_CORNER.lib}
PYTHON=${PYTHON:-${PYTHON_EXE:-python3}}
OPENROAD=${OPENROAD:-openroad}
TECH_LEF=/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef

mkdir -p "$SCRATCH"
failures=0

# A case passes when the check exits nonzero and its report holds the text.
expect_failure() {
  local name=$1 report=$2 text=$3
  shift 3
  "$@" --report "$report" > "$SCRATCH/$name.out" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -qF -- "$text" "$report" 2>/dev/null; then
    echo "PASS $name: the check failed on it ($text)"
  else
    echo "FAIL $name: status $status, '$text' not in $report"
    failures=$((failures + 1))
  fi
}

for view in "$HANDOFF/lef/sdd_strip.lef" "$HANDOFF/gds/sdd_strip.gds" "$HANDOFF/netlist/sdd_strip.v" \
            "$HANDOFF/sdc/sdd_strip.func.sdc" "$HANDOFF/lib/sdd_strip_ss.lib" "$SKELETON" "$ARRIVALS/func_ss.tsv"; do
  if [ ! -f "$view" ]; then
    echo "FAIL $view missing: run make handoff first"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Abstract: one pin moved by one M5 track
# ----------------------------------------------------------------------------
awk '/^  PIN alarm\[0\]$/ { inside = 1 }
     inside && /^ *RECT / { $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048); inside = 0
                        print "        " $0; next }
     { print }' "$HANDOFF/lef/sdd_strip.lef" > "$SCRATCH/moved_pin.lef"
expect_failure moved_pin "$SCRATCH/moved_pin.rpt" "MISS shapes equal to the dbu" \
  "$OPENROAD" -python -exit scripts/handoff_check_lef.py --db "$ODB" \
  --lef "$SCRATCH/moved_pin.lef" --tech-lef "$TECH_LEF"

# ----------------------------------------------------------------------------
# GDS: the partition cell emptied, as a stream without the block merge
# ----------------------------------------------------------------------------
"$PYTHON" - "$HANDOFF/gds/sdd_strip.gds" "$SCRATCH/empty_partition.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("sdd_port_group").clear()
layout.write(sys.argv[2])
EOF
expect_failure empty_partition "$SCRATCH/empty_partition.rpt" "MISS sdd_port_group holds its DEF's components" \
  "$PYTHON" scripts/handoff_check_gds.py --gds "$SCRATCH/empty_partition.gds" --top sdd_strip \
  --top-def "$DEF" --block sdd_port_group="$PG_DEF" --copies 8

# ----------------------------------------------------------------------------
# Netlist: one partition copy missing
# ----------------------------------------------------------------------------
sed 's/^ sdd_port_group u_pg3 (/ sdd_port_group_copy u_pg3 (/' "$HANDOFF/netlist/sdd_strip.v" > "$SCRATCH/missing_copy.v"
expect_failure missing_copy "$SCRATCH/missing_copy.rpt" "MISS 8 instances of sdd_port_group" \
  "$PYTHON" scripts/handoff_check_netlist.py --netlist "$SCRATCH/missing_copy.v" --top sdd_strip \
  --cell sdd_port_group=8 --cell core_pll=1 --lef "$HANDOFF/lef/sdd_strip.lef"

# ----------------------------------------------------------------------------
# SDC: the helper sourced again, and a reference register far from the mean
# ----------------------------------------------------------------------------
sed 's|^set_propagated_clock \[all_clocks\]$|&\nsource /opt/signoff/sdc.tcl|' "$HANDOFF/sdc/sdd_strip.func.sdc" \
  > "$SCRATCH/sourced.func.sdc"
expect_failure sourced_helper "$SCRATCH/sourced_helper.rpt" "MISS $SCRATCH/sourced.func.sdc names no sign-off file" \
  "$PYTHON" scripts/handoff_check_sdc.py --mode func="$SCRATCH/sourced.func.sdc" \
  --reference "$ARRIVALS" --corners ss --odb "$ODB" \
  --spef "$SPEF" --partition-lib "$PARTITION_LIB" --out "$SCRATCH/sdc_sourced"

# The earliest clk_core register at SS stands in for the one near the mean.
early_pin=$(awk -F'\t' '$1 == "arrival" && $2 == "clk_core" { print $5 "\t" $4 }' "$ARRIVALS/func_ss.tsv" \
  | sort -g | head -1 | cut -f2)
chosen_pin=$(sed -n 's/^set core_outside \[list -clock clk_core -reference_pin \[get_pins {\(.*\)}\]\]$/\1/p' \
  "$HANDOFF/sdc/sdd_strip.func.sdc")
if [ -z "$early_pin" ] || [ -z "$chosen_pin" ]; then
  echo "FAIL far_reference: no register found to swap (early '$early_pin', chosen '$chosen_pin')"
  failures=$((failures + 1))
else
  "$PYTHON" - "$HANDOFF/sdc/sdd_strip.func.sdc" "$SCRATCH/far_reference.func.sdc" "$chosen_pin" "$early_pin" <<'EOF'
import sys
source, target, chosen, early = sys.argv[1:5]
text = open(source).read()
assert text.count("{%s}" % chosen) == 1
open(target, "w").write(text.replace("{%s}" % chosen, "{%s}" % early))
EOF
  expect_failure far_reference "$SCRATCH/far_reference.rpt" "MISS func   reference: func: reference" \
    "$PYTHON" scripts/handoff_check_sdc.py --mode func="$SCRATCH/far_reference.func.sdc" \
    --reference "$ARRIVALS" --corners ss --odb "$ODB" \
    --spef "$SPEF" --partition-lib "$PARTITION_LIB" --out "$SCRATCH/sdc_far"
fi

# The nearest register, but 12 ps more setup uncertainty: every setup slack
# moves by more than the tolerance and the reference's shift.
sed 's|^set_clock_uncertainty -setup 28 \[all_clocks\]$|set_clock_uncertainty -setup 40 [all_clocks]|' \
  "$HANDOFF/sdc/sdd_strip.func.sdc" > "$SCRATCH/uncertain.func.sdc"
if cmp -s "$HANDOFF/sdc/sdd_strip.func.sdc" "$SCRATCH/uncertain.func.sdc"; then
  echo "FAIL uncertainty: no setup uncertainty of 28 ps found to change"
  failures=$((failures + 1))
else
  expect_failure uncertainty "$SCRATCH/uncertainty.rpt" "MISS func   SS setup" \
    "$PYTHON" scripts/handoff_check_sdc.py --mode func="$SCRATCH/uncertain.func.sdc" \
    --reference "$ARRIVALS" --corners ss --odb "$ODB" \
    --spef "$SPEF" --partition-lib "$PARTITION_LIB" --out "$SCRATCH/sdc_uncertain"
fi

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
model_check() {
  local name=$1 text=$2
  expect_failure "$name" "$SCRATCH/$name.rpt" "$text" \
    "$PYTHON" scripts/handoff_check_model.py --models ss="$SCRATCH/${name}_ss.lib" \
    --netlist "$NETLIST" --spef "$SPEF" --partition-lib "$PARTITION_LIB" --out "$SCRATCH/model_$name"
}

# One input's setup arc 20 ps too small
"$PYTHON" - "$HANDOFF/lib/sdd_strip_ss.lib" "$SCRATCH/short_setup_ss.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("crd_valid[3]")')
setup = text.index("timing_type : setup_rising;", start)
end = text.index("}\n      }", setup)
block = re.sub(r'values\("(-?[0-9.]+)"\)', lambda m: 'values("%.5f")' % (float(m.group(1)) - 20.0), text[setup:end])
open(sys.argv[2], "w").write(text[:setup] + block + text[end:])
EOF
model_check short_setup "MISS ss crd_valid[3] setup"

# The early arcs left out, so that hold at an output reads the late path
"$PYTHON" - "$HANDOFF/lib/sdd_strip_ss.lib" "$SCRATCH/late_only_ss.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
pattern = r"\n[ ]*/\* early arrival, (rise|fall) \*/\n[ ]*timing\(\) \{.*?\n      \}"
stripped, count = re.subn(pattern, "", text, flags=re.S)
assert count > 100, count
open(sys.argv[2], "w").write(stripped)
EOF
model_check late_only "MISS ss ring_rsp_valid hold"

# The capacitance of its own net put back on an output pin, where the
# tables already count it
"$PYTHON" - "$HANDOFF/lib/sdd_strip_ss.lib" "$SKELETON" "$SCRATCH/net_load_ss.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
skeleton = open(sys.argv[2]).read()
pin = 'pin("list_upd_valid") {'
original = re.search(r"capacitance : ([0-9.]+);", skeleton[skeleton.index(pin):]).group(1)
assert float(original) > 5.0, original
start = text.index(pin)
end = text.index("capacitance : 0.0000;", start)
open(sys.argv[3], "w").write(text[:end] + "capacitance : %s;" % original + text[end + len("capacitance : 0.0000;"):])
EOF
model_check net_load "MISS ss list_upd_valid setup"

# write_timing_model's own output, whose arcs carry no derates
cp "$SKELETON" "$SCRATCH/nominal_ss.lib"
model_check nominal "MISS ss crd_data[0] setup"

if [ "$failures" -ne 0 ]; then
  echo "handoff self-test: $failures cases not caught"
  exit 1
fi
echo "handoff self-test: every case caught"
