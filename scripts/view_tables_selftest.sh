#!/usr/bin/env bash
# ============================================================================
# view_tables_selftest.sh -- the view merge must pass good models and refuse
# bad ones
# ============================================================================
# Small models in write_timing_model's form stand in for the partition's:
# one input with a setup and a hold check, and one output arc. The merge
# must pass two models that differ only in the checks' values, and refuse
# models that differ in a word outside the checks, in a number outside the
# checks by more than its tolerance, or that come with slews out of order.
# With derates files it must add each check's derate, and refuse a file that
# misses a check or has a line it cannot read, and a set where only some
# models have one. A single model must keep its scalar checks with the
# derates added, and is refused without a derates file.
set -euo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
dir=build/checks/selftest/view_tables
mkdir -p "$dir"

model() {  # model FILE SETUP HOLD DELAY PIN
  cat > "$1" <<LIB
library (test_ss) {
  comment                        : "";
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell (test) {
    pin("$5") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("$3");
        }
        fall_constraint(scalar) {
          values("$3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("$2");
        }
        fall_constraint(scalar) {
          values("$2");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("$4,110.00000");
        }
      }
    }
  }
}
LIB
}

model "$dir/a_5.lib"    20.00000 10.00000 100.00000 d
model "$dir/a_100.lib"  45.00000  4.00000 100.10000 d
model "$dir/word.lib"   45.00000  4.00000 100.10000 e
model "$dir/number.lib" 45.00000  4.00000 103.00000 d

status=0
if $python flow/view_tables.py --out "$dir/good.lib" "$dir/a_5.lib@5" "$dir/a_100.lib@100" > "$dir/good.out" 2>&1 \
   && grep -q 'values("20.00000,45.00000")' "$dir/good.lib" \
   && grep -q 'variable_1 : constrained_pin_transition;' "$dir/good.lib"; then
  echo "selftest: the view merge passed two good models"
else
  echo "selftest: the view merge failed on two good models"
  cat "$dir/good.out"
  status=1
fi

# Derates: hold (min) of d's falling edge 2.5 ps and rising 1.5 ps, setup
# (max) 3 ps on both edges; at the second slew 1 ps everywhere.
printf '# test\nd clk max rise 3.0\nd clk max fall 3.0\nd clk min rise 1.5\nd clk min fall 2.5\n' > "$dir/a_5.derates"
printf 'd clk max rise 1.0\nd clk max fall 1.0\nd clk min rise 1.0\nd clk min fall 1.0\n' > "$dir/a_100.derates"
printf 'd clk max rise 1.0\nd clk max fall 1.0\nd clk min rise 1.0\n' > "$dir/missing.derates"
printf 'd clk max rise 1.0\nd clk max fall 1.0\nd clk min rise 1.0\nd clk min fall one\n' > "$dir/unread.derates"
if $python flow/view_tables.py --out "$dir/derated.lib" "$dir/a_5.lib@5@$dir/a_5.derates" \
     "$dir/a_100.lib@100@$dir/a_100.derates" > "$dir/derated.out" 2>&1 \
   && grep -q 'values("23.00000,46.00000")' "$dir/derated.lib" \
   && grep -q 'values("11.50000,5.00000")' "$dir/derated.lib" \
   && grep -q 'values("12.50000,5.00000")' "$dir/derated.lib"; then
  echo "selftest: the view merge added the derates of two good models"
else
  echo "selftest: the view merge did not add the derates of two good models"
  cat "$dir/derated.out"
  status=1
fi

if $python flow/view_tables.py --out "$dir/single.lib" "$dir/a_5.lib@0@$dir/a_5.derates" > "$dir/single.out" 2>&1 \
   && grep -q 'values("23.00000");' "$dir/single.lib" \
   && grep -q 'values("11.50000");' "$dir/single.lib" \
   && grep -q 'values("12.50000");' "$dir/single.lib" \
   && ! grep -q 'constrained_pin_transition' "$dir/single.lib"; then
  echo "selftest: the view merge added the derates of a single model"
else
  echo "selftest: the view merge did not add the derates of a single model"
  cat "$dir/single.out"
  status=1
fi

for case in word number order missing unread partial single; do
  case $case in
    word)    inputs=("$dir/a_5.lib@5" "$dir/word.lib@100") ;;
    number)  inputs=("$dir/a_5.lib@5" "$dir/number.lib@100") ;;
    order)   inputs=("$dir/a_100.lib@100" "$dir/a_5.lib@5") ;;
    missing) inputs=("$dir/a_5.lib@5@$dir/a_5.derates" "$dir/a_100.lib@100@$dir/missing.derates") ;;
    unread)  inputs=("$dir/a_5.lib@5@$dir/a_5.derates" "$dir/a_100.lib@100@$dir/unread.derates") ;;
    partial) inputs=("$dir/a_5.lib@5@$dir/a_5.derates" "$dir/a_100.lib@100") ;;
    single)  inputs=("$dir/a_5.lib@0") ;;
  esac
  if $python flow/view_tables.py --out "$dir/$case.lib" "${inputs[@]}" > "$dir/$case.out" 2>&1; then
    echo "selftest: the view merge accepted bad input ($case)"
    status=1
  else
    echo "selftest: the view merge refused bad input ($case): $(tail -1 "$dir/$case.out")"
  fi
done
exit $status
