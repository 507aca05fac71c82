# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R45: four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed_r45.png)

![Routed partition sdd_port_group, R44's layout, which R45 reuses: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed_r44.png)

**The hand-off is R45**, built by `make signoff` in a clean clone (record
`runs/r45_flat_reference.rst`) and handed off by `make handoff`, whose
read-backs all pass. Its strip was rebuilt from synthesis at commit
`0864887`; the last attempt, at `bbde12b`, reused every stage up to the
routed ECO and added the closing stage. The partition is R44's layout,
reused from R44's build folder with its views written again. R45's RTL
repairs five defects of release 1.3's candidate: the four of R43 (a
`TOTAL_THRESHOLD` write that met an event in the totals pipeline, a master
core access met by a core reset, the master's crossing fields changing with
its request, and the PLL's bypass pin changing under a running core when the
two resets came close together) and a reset of `PLL_CTRL` that moved
power-down and multiplier at the edge that set bypass. The strip's stages
now also time its ports against the flat mean clock arrival
(`doc/budgets.rst`, section 5). R45 takes no release number. Release 1.2
(R36, commit `52a09cd`, `runs/r36_release_1_2.rst`) was the previous
hand-off.

ECO 1, the metal-only change of release 1.4 (`doc/eco.rst`), is built on
R41's layout, which only the sources of commit `10563e8` build. Its
patches, scripts, configurations and digest stay in the tree and run at
that commit only, outside `make signoff`, `make handoff` and CI.

The design is **not signed off**. In R45 the partition passes `signoff`
(29 checks, and its release bars with 30), and the strip passes every check but the latency goal, which
the plan cannot meet and which stays listed in `signoff/pending`.
Every own check passes, flat timing across both levels among them.

## Targets and results

Each figure names the run that gave it (`runs/`): R45 is the hand-off at
`bbde12b`, R36 release 1.2 at `52a09cd`. Slack is at SS with 5% OCV unless
a row says otherwise. Figures on paths through the SRAMs rest on their
typical-only views and are estimates. Power through the SRAMs rests on the
kit's SRAM views and on the specification's 1.5 mW estimate added for each
macro (`power.macro_mw`); it is an estimate, not a silicon figure.

| Target | Limit | R45 (hand-off) | Release 1.2 (R36) |
|---|---|---|---|
| Partition, `signoff` | SIGNOFF PASS | SIGNOFF PASS (29 passed; `--release` 30) | SIGNOFF PASS (29 passed; `--release` 30) |
| Partition power, workload, SS | 27.0 mW | 23.00 mW | 23.02 mW |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.1 ps SS / +7.1 ps FF | +6.1 ps SS / +7.7 ps FF |
| Clock skew / port skew, partition, `signoff` | port window 47.05 ps | 38.6 / 12.6 ps | 42.2 / 16.0 ps |
| Clock slew, partition, TT, `signoff` | 60 ps | 29.7 ps | 58.0 ps |
| Static IR, partition | 0.8% | 0.47% VDD | 0.47% VDD |
| Utilization, partition (floorplan check) | 52% (band 50 to 56%) | 53.0% with spares, 52.7% without (R44's layout) | 52.5% |
| Spare cells, partition / spine | about 2% of cells | 564 (2.0%) in 47 islands / 324 (2.0%) in 27 islands | none |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, only `goals` open on the listed latency goal; `--release` not run | SIGNOFF OPEN, 29 passed, `goals` open (listed); `--release`: SIGNOFF FAIL, 30 passed, only `goals` failed |
| Strip power, workload, SS | 221 mW | 188.96 mW | 189.11 mW |
| Setup / hold, strip, `signoff`, func and shift | no negative slack | +8.4 ps setup (func SS), +7.1 ps hold (FF, func and shift) | +6.6 ps setup (func SS), +5.2 ps hold (shift FF) |
| Strip global-route stage, setup at SS | gate -15 ps | +0.5 ps (detailed route -23.3 ps before the routed ECO) | -8.8 ps |
| Static IR, strip | 1.2% | 0.87% VDD, 0.85% VSS | 0.87% VDD, 0.85% VSS |
| Own checks (flat timing, insertion, skew across partitions, keep-out, PLL drop, SLVT, scan shift, four-state) | pass | pass: flat +5.1 ps setup (func SS), +7.1 ps hold (FF, both modes), +27.3 ps hold (SS); insertion 451.4 ps, skew 47.0 ps, keep-out clear, PLL drop 0.0075%, SLVT 4.91% / 4.98%, scan shift and four-state pass | pass (flat +6.1 / +5.4 ps, insertion 450.6 ps, skew 61.5 ps) |
| Bench, both levels, RTL | every run passes | partition 11 runs, strip 12 runs, all pass; `pll_reset_pins` fails on the RTL of `dc8aec3` | partition 10, strip 9, all pass |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended, 23 for eight at once, 103 in the overload burst (listed) | the same |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | 19,897 / 211,795 um2 |
| Hand-off views, `make handoff` | every read-back passes | every read-back passes (00:38 to 00:55) | pass |
| CI on a clean clone | about 20 minutes | 10 min 52 s, 11 passed (at `2469ee2`) | 8 min 35 s, 11 passed |

The locked cell counts are ceilings at twice the estimates.

## Spare cells

Each island holds twelve RVT spares (two NAND2, two NOR2, two inverters, a
buffer, AO22, OA22, XOR2, a hold buffer as delay cell and a scan flop) and
two tie cells, placed by `flow/spares.tcl` on a regular grid after global
placement and fixed (`doc/floorplan.rst`, section 8). The partition has 47
islands at a pitch of 12.96 um, clear of the SRAMs, the lookup channels and
the port band, and the spine 27 on one line, 29.7 um apart, clear of the
keep-out by 4 um. In R44 every partition cell outside the channels and the
port band is within 9.0 um of an island, but the channels and the band hold
11,491 of its 26,084 cells and no island, so cells there are up to 41.8 um
away; the plan's reach of about 20 um holds only outside them. In
the spine the reach is 31.4 um (44.3 um beside the keep-out).
Sign-off needed no structure exception for the spares.

![Spare islands of the partition (green) over its placed cells, R41](runs/sdd_port_group_spares_r41.png)

## ECO 1 (release 1.4)

The ECO runs at commit `10563e8` only, whose sources build R41's layout,
the base that its digest names. Its RTL, model and bench changes are
`eco/eco1_rtl.patch`, `eco/eco1_model.patch` and `eco/eco1_tb.patch`,
applied to a copy of the sources by `make eco1-source`. The gate change finds release 1.3's registers by name, rewires
43 spares (14 NAND2, 10 NOR2, 6 inverters, 2 buffers, 7 OA22, 4 AO22),
routes only the nets whose pins changed and writes the database, GDS,
parasitics and views (`make eco1`). The make rule of each level compares
the rebuilt base with `eco/release_1_3.digest` first, and its self-test
fails a cell moved by one site. `signoff/sdd_port_group_eco1.toml` and
`signoff/sdd_strip_eco1.toml` include the locked limits and freeze release
1.3's database, with cells added, removed, resized and moved held at 0.
R42 (`runs/r42_eco1_trial.rst`) ran the ECO on R41's partition: the first
sign-off run failed on the frozen layers (the configuration had named the
layers the ECO may touch, while `signoff` keeps the named ones) and on 343 ps
of slew at six spare inputs at the end of 65 um select nets, and the second,
with a spare buffer on each of those nets, gave SIGNOFF PASS with 30 checks
passed: equivalence with the patched RTL, the patched bench at RTL and gate
level, no cell added, removed, resized or moved, 110 nets rerouted, and the
new paths at +139.8 ps setup (SS) and +96.6 ps hold (FF).

![ECO 1's rewired spares and their nets (yellow) in the partition, R42](runs/sdd_port_group_eco1_r42.png)

## Gated SRAM clocks

R29 (`runs/r29_power_breakdown.rst`, `make power-breakdown`) measured where
release 1.1's power goes, by group, unit and cause, at SS and TT: the five
SRAMs took 22.83 of the partition's 31.07 mW, 14.28 mW of it at their clock
pins, while the workload enables the way SRAMs in 51% to 71% of the cycles
and the totals SRAM in 0.7%. Each SRAM wrapper now clocks its macro through
a `clock_gate` enabled by its chip enable and held open by `test_mode`,
placed beside the macro's clock pin at leaf depth (`doc/plan.rst`, section
3.2). The first attempt met both power goals (R31 on the partition, R34 and R36
on both levels), so the other causes that R29 lists (register banks, the clock
tree's drive, leakage off the critical paths, together under 2 mW a
partition) were not taken up. The chains that followed found four
partition misses of the layout, each removed in the flow at its cause:
routed trunk coupling that moved port registers out of the skew window
(trunk nets now double-spaced, R31), flops that the tree builder left on
branch nets (moved to leaves, R32), a single tie cell driving 20 loads
across the block (one tie per load, R33), and long nets whose routed slew
exceeded the global-route estimate by 16% (slew margin 20%, R34 and R35).
One strip miss was removed the same way: a foreign net ran on M4 along the
keep-out's north edge inside the PLL corridor's mouth (R34), and the
corridor's M4 opening now covers only the PLL nets' jogs above their pins
(R36).

The same work closed five findings on release 1.1: the PLL's configuration
pins (`bypass`, `pd`, `mult`) have assumed setup and hold checks on
`ref_clk` in the PLL views (`doc/pll.rst`), so the paths from `PLL_CTRL`
are timed and carry a one-ring-period bound with its reason in the
functional SDC and the hand-off SDC (shift mode holds the pins constant);
the strip's early partition views carry the derates in their checks, as
the routed views do (`doc/budgets.rst`, section 5); the flow's comments give
actions and reasons without run history; the resizer stop is traced to its
cause (R30); and the table above has the partition's utilization.

## Hand-off

The hand-off is R45's layout. `make handoff` built its views (GDS, LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode, PLL
views) from R45's final databases, and every read-back passes (`PASS: 0 misses` in each report). The strip is
handed off routed and not signed off; what stays open is listed below and
in `signoff/pending`. Integration notes are in
`doc/integration.rst`: the forwarded clock's latency and the SDC's
reference registers follow R45, and the currents, bump figures and static
drop follow R36, whose power and drop R45 matches within 0.2 mW and 0.01
points. The partition budgets and the slack at each partition port are in
`doc/budgets.rst` and `doc/port_slack.rst` (R36's layout; `make
port-slack-strip` was not run on R45).

Release 1.2, the previous hand-off, is R36's layout (flow of `52a09cd`,
record `runs/r36_release_1_2.rst`): partition SIGNOFF PASS with its release
bars passed, strip SIGNOFF OPEN on the listed latency goal alone, and its
`--release` run failing on that goal alone. Release 1.1 was R27's layout
(flow of `26148a0`, rebuilt equal by R28).

## Open items

- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`, and with it the strip's release bars cannot pass.
- The strip's release bars (`signoff run --release`) were not run on R45,
  for lack of session time after its last attempt; R36's failed only on
  the listed latency goal. The partition's passed on R45 (30 checks).
- The strip's stages give each port budget one value for both corners,
  counted from the spine register nearest the earlier mean at every corner
  (4.1 to 5.4 ps off it in R45's sessions) with a 4 ps guard, so the
  budgets are up to about 9 ps stricter than either reference needs. This
  cost R45 271 more `HB4xp67` port delay cells at global routing than R44,
  and 308 at the ECO's shift round (R44: 2).
- The closing stage's resize list (`flow/strip/closing_resizes.txt`) names
  one of R45's inverters, found by sign-off's slew check, which the ECO's
  rounds had not repaired. On another layout the stage stops on it.
- ECO 1 is not rebuilt on R45's layout: its base digest names R41's layout,
  and its rules run at commit `10563e8` only. Release 1.4 is not declared.
- `pll_reset_pins` starts from multipliers 10 and 8 only, does not run the
  timings in which both resets are seen at one ring edge only, and reads
  the PLL's pins through the PLL model's package (`doc/verification.rst`,
  section 3.6).
- The bench runs added for the four RTL defects have limits of their own
  (`doc/verification.rst`, section 3.6): `reset_pair` judges the clock
  switch at the ports with one edge of margin, and one of its timings is
  caught by the bypass assertion alone; `threshold_write` uses one port and
  writes no `STEP_LOG2` during an event; no run resets the master's core on
  `ref_clk` in an access.
- The partition's outline is frozen at the size of RTL freeze, so further
  RTL growth raises its utilization (53.0% in R44, 52.7% without spares,
  band 50 to 56%).
- The spares' reach in the partition is about 20 um only outside the lookup
  channels and the port band, which hold 44% of its cells and, by the plan,
  no island; there the nearest island is up to 41.8 um away.
- The detailed router of an ECO stops on a pin without an access point on a
  net that the change did not touch (DRT-1231). At the partition the make
  rule routes those nets again in a new attempt; in the strip's routed ECO
  the next attempt also routes every signal net near the changed nets again.
  It also rewrites the clock nets' wires with the same shapes, without their
  taper marks.
- In OpenROAD 26Q2 the resizer builds a routed net's buffer tree from the
  global router's route map, which holds no route for a net that already
  has detailed wires (R30, `runs/r30_resizer_route_map.rst`); the strip's
  routed setup repair skips buffering.
- The further power causes that R29 lists (register banks, the clock
  tree's drive, leakage off the critical paths, under 2 mW a partition)
  were not taken up, since the goals were met.
- A total saturates only after 2^39 cycles of charge, which no bench run
  reaches. The saturation logic is covered by the reference model alone.
- Surviving mutants are listed with their reasons in `doc/verification.rst`.

`signoff` is the machine's command and the project's only sign-off; no
`tool:` row was needed. In its `[frozen]` table `layers` names the layers
that must stay unchanged, so the partition's ECO configuration names none,
since ECO 1 may rewire M1 to M6.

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
| `eco/` | ECO 1's RTL, model and bench patches and the digest of release 1.3's base |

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
make eco-strip           # routed timing ECO of the strip (in the chain to GDS; STRIP_FINAL_INPUT=6_2_route leaves it and the closing stage out)
make closing-strip       # listed resizes and foreign nets out of the PLL corridor, on the routed strip (in the chain to GDS)
make image-spares        # picture of the spare islands
make eco1-source eco1 checks-eco1   # ECO 1 at commit 10563e8 only: patched sources, the ECO held to its base digest, own checks
make model-test          # reference model tests
make power-breakdown RUN=R29 SIGNOFF_RUN=R28 POWER_BUILD=build   # workload power by group, unit and cause (a report)
```

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through placement with its floorplan check, the own checks that need no
routed layout and their self-tests, `signoff run --early` at both
levels. `make signoff` writes each level's verdict under `build/signoff/`
and records the figures in `runs/signoff.csv`. Build results go to
`build/`, which is never committed.
