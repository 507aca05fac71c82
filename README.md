# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R19: four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed.png)

![Routed partition sdd_port_group, R09: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed.png)

**Release 1.0 is the layout of R19, built by the flow of commit `9fcdce8`**
(records `runs/r18_release.rst` and `runs/r19_release_bars.rst`). The design
is **not signed off**. The partition `sdd_port_group` passes `signoff` and
its release bars (SIGNOFF PASS, R18). The strip `sdd_strip` passes every
sign-off check but the latency goal, which the plan cannot meet and which
stays listed in `signoff/pending`: its release run (R19) passed 29 checks and
failed `goals` and `drc`, the latter only because nothing failed under its
pending row any more (no DRC marker), and that row is now removed. The own
flat checks still miss (flat timing, skew across partitions, keep-out; see
the open items). Every figure below names its run; R18 rebuilt both levels
from an empty build folder, and R19 made the strip's final stage again on
R18's ECO database, so R19's netlist and parasitics are R18's and its own-check
figures are R18's.

The flow on `main` has moved on since the release. R20
(`runs/r20_views_trunk_eco.rst`, commit `9a2bbfe`) writes the partition's
timing views with checks as tables over the input slew, routes the clock
trunk with double spacing and costs the port delay cells by setup slack.
R21 (`runs/r21_column_balance.rst`, commit `bbc5ed0`) adds a column balance
on the routed extraction to the strip's ECO. R22 and R23
(`runs/r22_derated_views.rst`) found why R21's flat timing still missed
where sign-off passed: OpenSTA's `write_timing_model` leaves the
constraints' derates out of every check that it writes, so the partition's
views were optimistic by up to 27 ps at SS; the views now carry the derates.

R24 (`runs/r24_clean_rebuild.rst`) rebuilt both levels from an empty build
folder on a new machine with that flow. It stopped three times on faults
of the flow; the first two were mended and the run carried on, and the
third is the setup miss below. The partition passes `signoff` and its release bars again
(SIGNOFF PASS, 29 and 30 checks). The strip's sign-off ended **SIGNOFF
FAIL**: 28 checks passed, `goals` stays open on the listed latency goal,
and `slack` fails by 13.3 ps of setup at SS in func on four list endpoints
(TNS -33.5 ps), which the ECO's closing round left: it sized up the driver
of a 33-load list net, the cell moved a row, and the net's new route gave a
load 27 ps more than the round had timed; a second round stopped in the
resizer. Flat timing now agrees with sign-off across the partition boundary and
misses only on that spine path; skew, insertion, keep-out, PLL drop and the
SLVT share pass, and `make handoff` passes every read-back. R24 is not a
release; `runs/signoff.csv` holds its figures.

R26 (`runs/r26_kept_drivers.rst`, commit `7c94cbf`) ran the closing round
again on R24's shift-round database with the drivers of nets of more than
16 loads held. Sign-off's `slack` and `electrical` checks then pass (setup
+7.2 ps at SS in func, hold +5.0 ps at FF in shift), and flat timing passes
at both corners in both modes (setup +6.2 ps). Only those checks were run on
R26, in a copy of R24's build folder; its full sign-off run, the other own
checks, the hand-off and a clean-checkout rebuild with this flow are still
to be made.

## Targets and results

Each figure names the run that gave it (`runs/`): R18 and R19 are results of
the flow of `07d0dc4` and `9fcdce8`, R24 of `649184a` (R20's, R21's and
R22's figures are in their records). Slack is at SS with 5% OCV unless a
row says otherwise. Figures on paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Release 1.0 (R19, R18 where named) | R24 |
|---|---|---|---|
| Partition, `signoff` and `--release` | SIGNOFF PASS | SIGNOFF PASS (29 and 30 checks passed, R18) | SIGNOFF PASS (29 and 30 checks passed) |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.4 ps SS / +7.6 ps FF (R18) | +5.4 ps SS / +7.6 ps FF |
| Static IR, partition | 0.8% | 0.35% VDD, 0.41% VSS (R09) | same partition layout |
| Strip, `signoff --release` | SIGNOFF PASS | 29 passed; `goals` open (listed), `drc` failed only on its stale pending row | full run: SIGNOFF FAIL, 28 passed, `slack` failed, `goals` open (listed); `--release` not run |
| Setup / hold, strip, `signoff`, func and shift | no negative slack | +9.7 ps setup, +4.9 ps hold, all corners | **-13.3 ps setup (func SS, four list endpoints)**, +5.0 ps hold (shift FF); R26: +7.2 ps setup, +5.0 ps hold (`--only slack,electrical`) |
| Slew, capacitance, strip, `signoff` | Liberty and SDC limits | pass | pass |
| DRC / LVS / routing, strip, `signoff` | clean | pass; DRC no marker on 430 of 2,150 windows | pass; DRC no marker on 430 of 2,150 windows |
| Flat timing across both levels (own script) | no negative slack | setup -17.9 ps SS func (an idle scan input), -4.3 ps on port 3's `fev_valid`; hold -6.1 ps FF shift (R18) | **setup -13.3 ps SS func** (the same spine path); across the partition boundary setup +13.5 ps, hold +4.8 ps FF shift; R26: pass, setup +6.2 ps, hold +4.8 ps |
| Insertion delay, PLL output to any flop | 595 ps | 502.3 ps (own script, SS derated, R18) | 475.8 ps |
| Skew across partitions | 100 ps | 103.9 ps (own script, SS derated, R18) | 91.9 ps (tap to tap 15.6 ps) |
| Static IR, strip, `signoff` | 1.2% | 1.18% VDD, 1.15% VSS | 1.18% VDD, 1.15% VSS |
| Keep-out clear | nothing inside | one foreign net 0.026 um inside the corridor's north edge (R18) | clear |
| PLL supply drop | 2% | 0.0075% (own script, R18) | 0.0075% |
| SLVT share of cells | 32% | 5.14% (R18) | 5.06% |
| Channels between partitions | 10 um | 3.888 um (R08) | same floorplan |
| Strip power, workload, SS | | 253.58 mW | 253.53 mW |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended (east and west), 11 at most on the workload, 23 for eight at once, 103 in the overload burst | same RTL |
| Events per partition | 500 per 1000 cycles | 500 | same RTL |
| Cells | estimates 24,000 partition, 16,000 top | 26,013 partition, 16,241 top at synthesis (R18) | same netlist |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | same floorplan |
| `pc_clk` latency at the strip's pins | | 392.8 to 473.6 ps SS, 267.5 to 324.4 ps FF (R18) | 379.3 to 447.0 ps SS, 255.8 to 299.0 ps FF |
| CI on a clean clone | about 20 minutes | | 11 minutes (R24) |

The locked cell counts are ceilings at twice the estimates. The partition
is 8% and the top 1.5% above their estimates.

## Release 1.0

Release 1.0 is the hand-off of the flow of commit `9fcdce8`: R18's layout
with the six overlapping band taps removed (R19). The views that `make
handoff` builds (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF,
one SDC a mode, PLL views) were built from R19's final database in the
project's own tree (07:08 to 07:44 on 2026-12-24, at commit `78687d1`,
whose hand-off scripts are those of `9fcdce8`), and every read-back passes
(`PASS: 0 misses` in the GDS, LEF, netlist, SDC and model checks); the
`pc_clk` latency equals R18's. The release bars (`signoff run
--release`) gave SIGNOFF PASS for the partition (R18); for the strip they
fail only on the latency goal, which the plan cannot meet (R19). The strip is
handed off as routed and not signed off; what stays open is listed below and
in `signoff/pending`. Integration notes are in `doc/integration.rst`, the
partition budgets and the slack at each partition port in `doc/budgets.rst`
and `doc/port_slack.rst`.

## Open items

- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`, and with it the strip's release bars cannot pass.
- Strip setup in func at SS: -13.3 ps on four list endpoints in R24 (TNS
  -33.5 ps, from `u_list.request_index[3]` to `u_list.access_data[1]`), in
  sign-off and flat timing alike. The ECO's closing round had sized
  `fanout5256`, the driver of a 33-load list net, from `BUFx3` to
  `BUFx4f`; the wider cell was legalized one row up, the net was routed
  again from scratch, and one of its loads took 27 ps more than the round
  had timed. A second closing round stopped in the resizer (`RSZ-0074`,
  R25). R26 holds the drivers of nets with more than 16 loads in the
  closing round and passes sign-off's slack check (+7.2 ps) and flat timing
  (+6.2 ps), but only those checks were run on it, on R24's database in a
  copy; the full sign-off run and a clean rebuild with this flow are open.
- Flat timing across both levels (own script). Release (R18/R19): setup
  -17.9 ps on `scan_in[7]` into the SI pin of `u_pg7`'s first chain flop (a
  scan path idle in func) and -4.3 ps on port 3's `fev_valid`; hold in
  shift -6.1 ps at FF on `fev_data` into `u_pg1` and `u_pg5`. The causes
  were the partition's timing views, whose checks held one value at zero
  input slew (tables over the slew since R20) and left out the constraints'
  derates (`write_timing_model` writes every check without them; derated
  since R22), and the routed clock trunk, which put the columns' clk pins
  53 ps apart (balanced in the ECO since R21, and the `ref_clk` chain off
  the trunk's row since R23, which left the routed columns within 11 ps in
  R24). R24 passes across the partition boundary (port 3's `fev_valid` setup
  +13.5 ps, hold at FF in shift +4.8 ps) and misses only on the spine path
  above.
- Skew across the partitions: 103.9 ps in the release (R18) against 100 ps;
  R21 and R24 pass (89.1 and 91.9 ps).
- One foreign net reaches 0.026 um into the keep-out corridor from the
  north in the release (own check, R18); R20's, R21's and R24's layouts are
  clear. A guard band at the corridor's edge was tried on R18's database and
  dropped, because three PLL nets leave the corridor off their pins' tracks.
- `make signoff` and `make handoff` from a clean checkout were not run as
  one chain. R24 rebuilt both levels from an empty build folder in a clean
  clone, but stopped three times on faults of the flow, carried on from the
  changed stage under later commits, and ran its closing ECO round by hand
  with make's command before make took over again (`runs/r24_clean_rebuild.rst`).
  The strip's `--release` run was not made on R20 to R24.
- `make handoff` on R21's database failed its SDC read-back by 1.4 and 2.2
  ps at TT and FF; the read-back now allows for the named reference
  register's distance from the project's pick at each corner, and R24's
  hand-off passes every read-back. Its SDC read-back session read hold at
  FF in shift at -10.6 ps with both SDCs, where sign-off and flat timing
  read +5.0 and +4.8 ps. The cause was the kit's clock gates: plain OpenSTA
  passes no edge through a gate whose test enable is held at 1, so the
  session's shift-mode mean came from the 947 ungated spine registers, 17.1
  ps before the mean over all of them. The hand-off sessions now read the
  sequential libraries without the gates' condition, as sign-off does, and
  the same session on R24's database reads +5.0 ps, with func unchanged
  (`doc/integration.rst`, section 4.3).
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
