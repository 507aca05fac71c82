# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R27 and R28 (the same layout): four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed_r27.png)

![Routed partition sdd_port_group, R28: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed.png)

**Release 1.1 is the layout of R27, built by `make signoff` and `make
handoff` with the flow of commit `26148a0`** (record
`runs/r27_clean_chain.rst`), **and rebuilt unchanged by R28, one
uninterrupted `make signoff` at that flow from an empty build folder**
(record `runs/r28_uninterrupted_chain.rst`). Release 1.0 (R19, flow of `9fcdce8`, records
`runs/r18_release.rst` and `runs/r19_release_bars.rst`) is superseded. The
design is **not signed off**. The partition `sdd_port_group` passes
`signoff` and its release bars (SIGNOFF PASS, 29 and 30 checks, R27 and R28). The
strip `sdd_strip` passes every sign-off check but the latency goal, which
the plan cannot meet and which stays listed in `signoff/pending`: its
sign-off run (R27, R28) ended SIGNOFF OPEN, 29 checks passed and `goals`
open, and its release bars (`--release`, R27 and R28) SIGNOFF FAIL, 30 checks
passed and only `goals` failed, since with `--release` a listed item fails.
Every own check passes on R27's and R28's layout: flat timing across both levels at
SS and FF in both modes, insertion and skew, the keep-out, the PLL supply
drop, the SLVT share, scan shift and the four-state run.

R27 started from an empty build folder on a new machine, in a clean clone.
Its `make signoff` stopped once, in the strip's closing ECO round, where the
resizer could not build one net's tree from the global routes (`RSZ-0074`,
the stop that R25 had met). Commit `26148a0` makes the round write such a
net down and run again with the net and its cells held, and R27 carried on
under it. R28 then ran `make signoff` once, uninterrupted, at that flow
from an empty build folder (3 h 02 min, eight threads a stage): the closing round's
first attempt stopped on the same net and make's rule repaired it in the
second, and the GDS of both levels came out equal to R27's (`strmcmp`
found no difference), with every figure the same. `make handoff` built
every view from it and passed every read-back.

## Targets and results

Each figure names the run that gave it (`runs/`): R27 and R28 are results
of the flow of `26148a0` (R28 in one uninterrupted run, with the same
layouts and figures as R27), R18 and R19 of `07d0dc4` and `9fcdce8`
(the figures of R20 to R26 are in their records). Slack is at SS with 5%
OCV unless a row says otherwise. Figures on paths through the SRAMs rest on
their typical-only views and are estimates.

| Target | Limit | Release 1.1 (R27, R28) | Release 1.0 (R19, R18 where named) |
|---|---|---|---|
| Partition, `signoff` and `--release` | SIGNOFF PASS | SIGNOFF PASS (29 and 30 checks passed, R27 and R28) | SIGNOFF PASS (29 and 30 checks passed, R18) |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.4 ps SS / +7.6 ps FF | +5.4 ps SS / +7.6 ps FF (R18) |
| Static IR, partition | 0.8% | 0.35% VDD, 0.41% VSS (R09, same partition layout) | 0.35% VDD, 0.41% VSS (R09) |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF OPEN: 29 passed, `goals` open (listed); `--release` (R27, R28): SIGNOFF FAIL, 30 passed, only `goals` failed (listed) | `--release`: 29 passed; `goals` open (listed), `drc` failed only on its stale pending row |
| Setup / hold, strip, `signoff`, func and shift | no negative slack | +6.9 ps setup (func SS), +5.0 ps hold (shift FF), +5.3 ps hold (func FF) | +9.7 ps setup, +4.9 ps hold |
| Slew, capacitance, strip, `signoff` | Liberty and SDC limits | pass | pass |
| DRC / LVS / routing, strip, `signoff` | clean | pass; DRC no judged marker on 430 of 2,150 windows (22 rules that stock blocks break too are not judged); 0 router violations | pass; DRC no judged marker on 430 of 2,150 windows |
| Flat timing across both levels (own script) | no negative slack | pass: setup +6.2 ps SS func, hold +4.8 ps FF (func and shift); across the partition boundary setup +13.5 ps | setup -17.9 ps SS func (an idle scan input), -4.3 ps on port 3's `fev_valid`; hold -6.1 ps FF shift (R18) |
| Insertion delay, PLL output to any flop | 595 ps | 475.8 ps (own script, SS derated) | 502.3 ps (R18) |
| Skew across partitions | 100 ps | 91.9 ps (tap to tap 15.6 ps) | 103.9 ps (R18) |
| Static IR, strip, `signoff` | 1.2% | 1.18% VDD, 1.15% VSS | 1.18% VDD, 1.15% VSS |
| Keep-out clear | nothing inside | clear | one foreign net 0.026 um inside the corridor's north edge (R18) |
| PLL supply drop | 2% | 0.0075% | 0.0075% (R18) |
| SLVT share of cells | 32% | 5.06% | 5.14% (R18) |
| Channels between partitions | 10 um | 3.888 um (R08, same floorplan) | 3.888 um (R08) |
| Strip power, workload, SS | | 253.53 mW | 253.58 mW |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended (east and west), 11 at most on the workload, 23 for eight at once, 103 in the overload burst | 9 uncontended (east and west), 11 at most on the workload, 23 for eight at once, 103 in the overload burst |
| Events per partition | 500 per 1000 cycles | 500 | 500 |
| Cells | estimates 24,000 partition, 16,000 top | 26,013 partition, 16,241 top at synthesis | 26,013 partition, 16,241 top at synthesis (R18) |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | 19,897 / 211,795 um2 |
| `pc_clk` latency at the strip's pins | | 379.3 to 447.0 ps SS, 255.8 to 299.0 ps FF | 392.8 to 473.6 ps SS, 267.5 to 324.4 ps FF (R18) |
| CI on a clean clone | about 20 minutes | 12 minutes (at `cbcc427`, beside the strip's release run; 14 minutes at `a118079` beside R28's partition flow) | 11 minutes (R24) |

The locked cell counts are ceilings at twice the estimates. The partition
is 8% and the top 1.5% above their estimates.

## Release 1.1

Release 1.1 is the hand-off of R27's layout, built by the flow of commit
`26148a0` in a clean clone from an empty build folder, and rebuilt equal by
R28. The views that `make handoff` builds (GDS, LEF abstract, Liberty at
SS, TT and FF, netlist, SPEF, one SDC a mode, PLL views) were built from
R27's final databases (04:36 to 04:55 on 2026-12-25) and again from R28's
(08:19 to 08:34), and every read-back passes (`PASS: 0 misses` in the
GDS, LEF, netlist, SDC and model checks); the SDC read-back now reads hold
at FF in shift at +5.0 ps, as sign-off does (`doc/integration.rst`, section
4.3). The partition's release bars (`signoff run --release`) gave SIGNOFF
PASS (R27, R28); the strip's gave SIGNOFF FAIL on R27's and R28's layout
with 30 checks passed and only the latency goal failed, which with
`--release` fails as a listed item (R27's record, section 7; R28's,
section 4). The strip is handed off as routed and not signed off; what stays
open is listed below and in `signoff/pending`. Integration notes are in
`doc/integration.rst`, the partition budgets and the slack at each
partition port in `doc/budgets.rst` and `doc/port_slack.rst` (R27's
layout, which R28's equals, `make port-slack-strip RUN=R27`: every partition port has
non-negative flat slack in both modes, the least +8.8 ps of hold at FF in
shift on `fev_data`).

## Open items

- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`, and with it the strip's release bars cannot pass.
- The strip's closing ECO round stops once on `RSZ-0074` in every chain
  (R25, R27, R28): the resizer cannot build the tree of `_04367_` (from
  `_20255_/Y`, a `NOR2x2` whose output pin reaches across its routing-grid
  cell's edge) from the global routes. A trace in R28 (its record, section
  8) found that the resizer sees no route segment for the net at the stop,
  while the router's guides for it are complete before and after; why was
  not traced further. The round writes the net down and runs again with the
  net and its cells held, which repairs in the second attempt.
- The strip's early views (`flow/strip/partition_views.tcl`, from the
  placed partition, used before the routed partition exists) are written
  without the derates in their checks (`doc/budgets.rst`).
- R22's and R23's build folders and logs were lost with the machine before
  their runs ended; their record gives the figures read while they ran.
- A total saturates only after 2^39 cycles of charge, which no bench run
  reaches. The saturation logic is covered by the reference model alone.
- Surviving mutants are listed with their reasons in `doc/verification.rst`.

`signoff` is the machine's command and the project's only sign-off; no
`tool:` row was needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the SRAM and PLL models |
| `tb/` | Self-checking testbenches `sdd_port_group_tb` and `sdd_strip_tb` |
| `model/` | Reference model in Python and its tests |
| `sdc/` | Constraints by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts, make fragments |
| `views/` | PLL abstract and timing models |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, design descriptions |
| `scripts/` | The project's own checks |
| `doc/` | Plan, interface, budgets, floorplan, verification, review table |
| `runs/` | Run table and records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make and Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`.
Sign-off is the machine's `signoff` command; only its SIGNOFF PASS signs the
design off.

## Use

```
make ci                  # the checks of every landing (the test command)
make all                 # partition: synthesis to GDS, views and picture
make gds-strip           # strip: synthesis to GDS, on the partition's views
make signoff             # both levels to GDS, signoff run at each level, own checks
make handoff             # strip views for chip integration, each read back
make eco-strip           # routed timing ECO of the strip (in the chain to GDS; STRIP_FINAL_INPUT=6_2_route leaves it out)
make model-test          # reference model tests
```

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through placement with its floorplan check, the own checks that need no
routed layout and their self-tests, and `signoff run --early` at both
levels. `make signoff` writes each level's verdict under `build/signoff/`
and records the figures in `runs/signoff.csv`. Build results go to
`build/`, which is never committed.
