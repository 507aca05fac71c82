# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R44: four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed_r44.png)

![Routed partition sdd_port_group, R44: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed_r44.png)

**The present layout is R44**, built by `make signoff` from an empty build
folder in a clean clone. Its last attempt ran at commit `2d30463` and reused
the stages of four earlier attempts whose inputs had not changed; each
earlier attempt stopped on a miss that was then fixed in the flow (record
`runs/r44_repaired_chain.rst`). Its sources repair four defects of the RTL
of release 1.3's candidate (record `runs/r43_rtl_repairs.rst`): a
`TOTAL_THRESHOLD` write that met an event in the totals pipeline, a master
core access met by a core reset, the master's crossing fields changing with
its request, and the PLL's bypass pin changing under a running core when the
two resets came close together. R44 also carries release 1.3's spare cells.
R44 is not declared a release. **Release 1.2** (R36, commit `52a09cd`,
`runs/r36_release_1_2.rst`) is the last declared release, and releases 1.3
and 1.4 were not declared.

ECO 1, the metal-only change of release 1.4 (`doc/eco.rst`), is built on
R41's layout, which only the sources of commit `10563e8` build. Its
patches, scripts, configurations and digest stay in the tree and run at
that commit only, outside `make signoff`, `make handoff` and CI.

The design is **not signed off**. In R44 the partition passes `signoff`
(29 checks), and the strip passes every check but the latency goal, which
the plan cannot meet and which stays listed in `signoff/pending`. Of the
own checks only flat timing fails, by 3.8 ps of hold at SS in shift on one
spine input path (open items).

## Targets and results

Each figure names the run that gave it (`runs/`): R44 is the repaired
layout at `2d30463`, R36 release 1.2 at `52a09cd`. Slack is at SS with 5%
OCV unless a row says otherwise. Figures on paths through the SRAMs rest on
their typical-only views and are estimates. Power through the SRAMs rests on
the kit's SRAM views and on the specification's 1.5 mW estimate added for
each macro (`power.macro_mw`); it is an estimate, not a silicon figure.

| Target | Limit | R44 (repaired RTL) | Release 1.2 (R36) |
|---|---|---|---|
| Partition, `signoff` | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed; `--release` 30) |
| Partition power, workload, SS | 27.0 mW | 23.00 mW | 23.02 mW |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.1 ps SS / +7.1 ps FF | +6.1 ps SS / +7.7 ps FF |
| Clock skew / port skew, partition, `signoff` | port window 47.05 ps | 38.6 / 12.6 ps | 42.2 / 16.0 ps |
| Clock slew, partition, TT, `signoff` | 60 ps | 29.7 ps | 58.0 ps |
| Static IR, partition | 0.8% | 0.47% VDD, 0.35% VSS | 0.47% VDD |
| Utilization, partition (floorplan check) | 52% (band 50 to 56%) | 53.0% with spares, 52.7% without | 52.5% |
| Spare cells, partition / spine | about 2% of cells | 564 (2.0%) in 47 islands / 324 (2.0%) in 27 islands | none |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, only `goals` open on the listed latency goal | SIGNOFF OPEN, 29 passed, `goals` open (listed); `--release`: SIGNOFF FAIL, 30 passed, only `goals` failed |
| Strip power, workload, SS | 221 mW | 188.98 mW | 189.11 mW |
| Setup / hold, strip, `signoff`, func and shift | no negative slack | +10.1 ps setup (func SS), +5.3 ps hold (shift FF), +5.5 ps hold (func FF) | +6.6 ps setup (func SS), +5.2 ps hold (shift FF) |
| Strip global-route stage, setup at SS | gate -15 ps | +6.7 ps (detailed route -1.0 ps before the routed ECO) | -8.8 ps |
| Static IR, strip | 1.2% | 0.87% VDD, 0.85% VSS | 0.87% VDD, 0.85% VSS |
| Own checks (flat timing, insertion, skew across partitions, keep-out, PLL drop, SLVT, scan shift, four-state) | pass | **flat hold -3.8 ps at SS in shift** (one endpoint, the spine's `scan_in[8]` input path); func flat +5.1 ps setup SS, +5.5 ps hold FF; insertion 455.0 ps, skew 48.7 ps, keep-out clear, PLL drop 0.0075%, SLVT 5.04%, scan shift and four-state pass | pass (flat +6.1 / +5.4 ps, insertion 450.6 ps, skew 61.5 ps) |
| Bench, both levels, RTL | every run passes | partition 11 runs, strip 11 runs, all pass; the three new runs fail on the RTL of `10563e8` (R43) | partition 10, strip 9, all pass |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended, 23 for eight at once, 103 in the overload burst (listed) | the same |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | 19,897 / 211,795 um2 |
| CI on a clean clone | about 20 minutes | 10 min 37 s, 11 passed (at `2d30463`) | 8 min 35 s, 11 passed |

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

## Release 1.2

Release 1.2 is the hand-off of R36's layout, built by the flow of commit
`52a09cd` in a clean clone from an empty build folder by one `make
signoff` (2 h 18 min) and one `make handoff`. The views that `make handoff`
builds (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, one SDC
a mode, PLL views) were built from R36's final databases (21:20 to 21:34 on
2026-12-25), and every read-back passes (`PASS: 0 misses` in ten reports).
The partition's release bars (`signoff run --release`) gave SIGNOFF PASS
with 30 checks passed; the strip's gave SIGNOFF FAIL with 30 checks
passed and only the latency goal failed, which with `--release` fails as a
listed item (record, section 6). The strip is handed off as
routed and not signed off; what stays open is listed below and in
`signoff/pending`. The release record (`runs/r36_release_1_2.rst`) gives
the figures against release 1.1 by group and by unit at both levels, and
explains each figure that moved. Integration notes are in
`doc/integration.rst` (currents and bump figures follow R36), the partition
budgets and the slack at each partition port in `doc/budgets.rst` and
`doc/port_slack.rst` (R36's layout, `make port-slack-strip RUN=R36`:
every partition port has non-negative flat slack in both modes, the least
+5.7 ps of hold at FF in shift on `fev_data`).

Release 1.1, the previous release, is the hand-off of R27's layout (flow of
`26148a0`), rebuilt equal by R28 (`runs/r27_clean_chain.rst`,
`runs/r28_uninterrupted_chain.rst`): partition SIGNOFF PASS and release
bars passed, strip SIGNOFF OPEN on the listed latency goal alone, every
hand-off read-back passed.

## Open items

- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`, and with it the strip's release bars cannot pass.
- Flat timing of R44 misses hold by 3.8 ps at SS in shift on one endpoint,
  the spine's path from `scan_in[8]` to the first flop of chain 8. The
  input counts from the mean clock arrival of the strip's registers, which
  in flat timing takes in the partitions' flops and in the strip's own
  sessions does not; the capture flop is clocked 93 ps after the flat
  mean. The strip's hold repair does not see that reference, and neither
  the repair at that cause nor an ECO on the routed strip ran
  (`runs/r44_repaired_chain.rst`, section 7). R41's flat miss on
  `ring_req_write` had the same form.
- R44 is not declared a release: `signoff run --release` at either level,
  `make handoff` and the release record were not run on it. Release 1.2
  (R36) stays the hand-off.
- ECO 1 is not rebuilt on R44's layout: its base digest names R41's layout,
  and its rules run at commit `10563e8` only. Release 1.4 is not declared.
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
make eco-strip           # routed timing ECO of the strip (in the chain to GDS; STRIP_FINAL_INPUT=6_2_route leaves it out)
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
