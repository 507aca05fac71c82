# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R18: four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed.png)

![Routed partition sdd_port_group, R09: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed.png)

**Release candidate 1.0 is commit `07d0dc4`** (record `runs/r18_release.rst`);
release 1.0 is declared once the strip's `--release` run has run in full. The
design is **not signed off**: the partition `sdd_port_group` passes
`signoff` and its release bars (SIGNOFF PASS, R18); the strip `sdd_strip`
does not (SIGNOFF FAIL in R18: 26 checks passed, `slack` and `electrical` failed only because nothing failed under their pending rows any more, which are now removed; `drc` open on 8 markers, `goals` open on the latency limit). R18 rebuilt both levels from an empty build
folder with `make`, from synthesis to GDS, judged them with `signoff run` at
both levels and with `--release` (the strip's run stopped unfinished), and built the hand-off views with `make
handoff`, whose read-backs all pass. Every figure below comes from R18
unless its row names another run.

## Targets and results

Each figure names the run that gave it (`runs/`). Slack is at SS with 5% OCV
unless a row says otherwise. Figures on paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition, `signoff` and `--release` | SIGNOFF PASS | SIGNOFF PASS (29 and 30 checks passed) | R18 |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.4 ps SS / +7.6 ps FF | R18 |
| Static IR, partition | 0.8% | 0.35% VDD, 0.41% VSS | R09 |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF FAIL in R18: every check that had finished passed, and `slack` and `electrical` failed only because nothing failed under their pending rows any more, which are now removed; `drc` had not finished when these figures were written | R18 |
| Setup / hold, strip, `signoff`, func and shift | no negative slack | +9.7 ps setup, +4.9 ps hold; pass at SS, TT and FF in both modes | R18 |
| Slew, capacitance, strip, `signoff` | Liberty and SDC limits | pass | R18 |
| DRC / LVS / routing, strip, `signoff` | clean | LVS and routing pass; DRC 4 LIG.LISD.S.9A and 4 NSELECT.PSELECT.AUX.1 at the band taps (430 of 2,150 windows) | R18 |
| Flat timing across both levels (own script) | no negative slack | setup -17.9 ps SS func (an idle scan input), -4.3 ps on port 3's `fev_valid`; shift hold +21.1 ps SS, -6.1 ps FF; func hold passes | R18 |
| Insertion delay, PLL output to any flop | 595 ps | 502.3 ps (own script, SS derated, extracted) | R18 |
| Skew across partitions | 100 ps | 103.9 ps (own script, SS derated, extracted) | R18 |
| Clock latency / skew, strip, `signoff` | | pass | R18 |
| Static IR, strip, `signoff` | 1.2% | 1.18% VDD, 1.15% VSS | R18 |
| Keep-out clear | nothing inside | one foreign net 0.026 um inside the corridor's north edge | R18 |
| PLL supply drop | 2% | 0.0075% (own script) | R18 |
| SLVT share of cells | 32% | 5.14% strip with its partitions | R18 |
| Channels between partitions | 10 um | 3.888 um | R08 |
| Strip power, workload, SS | | 253.58 mW | R18 |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended (east and west), 11 at most on the workload, 23 for eight at once, 103 in the overload burst | R18 |
| Events per partition | 500 per 1000 cycles | 500 | R18 |
| Cells | estimates 24,000 partition, 16,000 top | 26,013 partition, 16,241 top at synthesis | R18 |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | R18 |
| `pc_clk` latency at the strip's pins | | 392.8 to 473.6 ps SS, 267.5 to 324.4 ps FF | R18 |

The locked cell counts are ceilings at twice the estimates. The partition
is 8% and the top 1.5% above their estimates.

## Release candidate 1.0

Release candidate 1.0 is the hand-off of commit `07d0dc4`: the views that `make
handoff` builds from R18's final strip database (GDS, LEF abstract, Liberty
at SS, TT and FF, netlist, SPEF, one SDC a mode, PLL views), with the
integration notes in `doc/integration.rst`. The release bars
(`signoff run --release`) gave SIGNOFF PASS for the partition; the strip's
run was stopped unfinished (below), so release 1.0 is not declared yet. The strip is handed off as routed and
not signed off; what stays open is listed below and in `signoff/pending`.

## Open items

- DRC of the strip: 4 LIG.LISD.S.9A and 4 NSELECT.PSELECT.AUX.1 markers
  in the edge band rows (R18, on 430 of 2,150 windows). The 31 V8.AUX.1 markers of R17 had their
  cause in eleven mesh vias under the keep-out's south edge, which the
  final stage now removes (R18). Six floorplan taps in the edge band rows
  overlap a widened port buffer by one site on R18's layout, at the places
  of these markers; commit `9fcdce8`, after the candidate,
  removes them in the final stage, and has not yet been through sign-off.
- Flat timing across both levels (own script) misses setup by 17.9 ps on
  `scan_in[7]` into the SI pin of `u_pg7`'s first chain flop, a scan path
  that the functional mode leaves idle and that sign-off's func mode does
  not time, and by 4.3 ps on port 3's `fev_valid` into the arbiters of
  `u_pg3` and `u_pg7`, which sign-off passes through the partition's
  timing view. Hold in shift misses by 6.1 ps at FF on `fev_data` into the
  ingress key registers of `u_pg1` and `u_pg5` (R18).
- Skew across the partitions reads 103.9 ps against 100 ps in the own
  flat clock check, latest in `u_pg5` and earliest in `u_pg3` (R18).
- One foreign net reaches 0.026 um into the keep-out corridor from the
  north (own check, R18).
- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`.
- The strip's `--release` run was stopped unfinished at the session's
  landing time, after 22 checks had passed and with `slack` and
  `electrical` failing only on their stale pending rows; its `drc`,
  `routing`, `mutants`, `goals`, `faults`, `record` and `levels` did not
  run. The strip's fault was judged alone (`--only faults`): it passes,
  the planted tie-order fault being caught by the bench.
- The partition's own timing model comes from `write_timing_model` alone, so
  port-controller hold at the partitions' pins must be signed off flat at
  the chip (doc/integration.rst).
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
