# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R36 (release 1.2): four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed_r36.png)

![Routed partition sdd_port_group, R36 (release 1.2): five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed_r36.png)

**Release 1.2 is the current release**: the layout of R36, built by one
`make signoff` and one `make handoff` from an empty build folder in a clean
clone at commit `52a09cd` (record `runs/r36_release_1_2.rst`). Release 1.1
(R27, rebuilt equal by R28, flow of `26148a0`) is the previous release.
Release 1.2 gates each SRAM's clock with the macro's chip enable, because
the kit's SRAM view charges every clock edge whether the macro is enabled
or not (R29 found that the SRAMs' clock pins took 14.28 of the partition's
31.07 mW). On the sustained workload at SS the partition draws 23.02 mW
(goal 27.0) and the strip 189.11 mW (goal 221), against 31.07 and 253.53 mW
in release 1.1.

The design is **not signed off**. In release 1.2 the partition passes
`signoff` and its release bars (SIGNOFF PASS, 29 and 30 checks), and the
strip passes every sign-off check but the latency goal, which the plan
cannot meet and which stays listed in `signoff/pending` (SIGNOFF OPEN, 29
passed; its release bars fail on that item alone, with 30 checks passed). Power through the SRAMs rests on the kit's
SRAM views and on the specification's 1.5 mW estimate added for each macro
(`power.macro_mw`); it is an estimate, not a silicon figure.

## Targets and results

Each figure names the run that gave it (`runs/`): R36 is release 1.2 at
`52a09cd`, R27 and R28 are release 1.1 at the flow of `26148a0`. Slack is at
SS with 5% OCV unless a row says otherwise. Figures on paths through the
SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Release 1.2 (R36) | Release 1.1 (R27, R28) |
|---|---|---|---|
| Partition, `signoff` | SIGNOFF PASS | SIGNOFF PASS (29 passed; `--release` 30) | SIGNOFF PASS (29 passed; `--release` 30) |
| Partition power, workload, SS (goal in `signoff/sdd_port_group.toml`) | 27.0 mW | 23.02 mW; TT 24.33 mW (`make power-breakdown`) | 31.07 mW (R28); TT 32.44 mW (R29) |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +6.1 ps SS / +7.7 ps FF | +5.4 ps SS / +7.6 ps FF |
| Clock skew / port skew, partition, `signoff` | port window 47.05 ps | 42.2 / 16.0 ps | 71.1 / 35.9 ps |
| Clock slew, partition, TT, `signoff` | 60 ps | 58.0 ps | 44.6 ps |
| Static IR, partition | 0.8% | 0.47% VDD | 0.41% VSS (R28) |
| Utilization, partition (floorplan check) | 52% (band 50 to 56%) | 52.5% of 19,244 um2 | 52.5% (CI's floorplan check at `01f4df5`) |
| Channels between partitions | 10 um | 3.888 um (same floorplan) | 3.888 um (R08) |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, `goals` open (listed); `--release`: SIGNOFF FAIL, 30 passed, only `goals` failed | SIGNOFF OPEN, 29 passed, `goals` open (listed); `--release`: SIGNOFF FAIL, 30 passed, only `goals` failed |
| Strip power, workload, SS (goal in `signoff/sdd_strip.toml`) | 221 mW | 189.11 mW (8 x 23.02, PLL 3.00, spine 1.94) | 253.53 mW |
| Setup / hold, strip, `signoff`, func and shift | no negative slack | +6.6 ps setup (func SS), +5.2 ps hold (shift FF) | +6.9 ps setup, +5.0 ps hold (shift FF) |
| Slew, capacitance, strip, `signoff` | Liberty and SDC limits | pass (worst slew 310.2 ps) | pass (worst slew 303.9 ps) |
| DRC / LVS / routing, strip, `signoff` | clean | pass; 0 router violations, 0 opens, 0 shorts | pass |
| Flat timing across both levels (own script) | no negative slack | pass in all four sessions | pass: setup +6.2 ps SS func, hold +4.8 ps FF |
| Insertion delay, PLL output to any flop | 595 ps | 450.6 ps (own script, SS derated) | 475.8 ps |
| Skew across partitions | 100 ps | 61.5 ps | 91.9 ps |
| Static IR, strip, `signoff` | 1.2% | 0.87% VDD, 0.85% VSS | 1.18% VDD, 1.15% VSS |
| Keep-out clear (own script) | nothing inside | clear | clear |
| PLL supply drop | 2% | 0.0075% | 0.0075% |
| SLVT share of cells | 32% | 5.23% (partition 5.16%) | 5.06% |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended, 11 at most on the workload, 23 for eight at once, 103 in the overload burst (listed) | the same |
| Events per partition | 500 per 1000 cycles | 500 | 500 |
| Cells at synthesis | estimates 24,000 partition, 16,000 top | 26,018 partition, 16,241 top | 26,013 partition, 16,241 top |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | 19,897 / 211,795 um2 |
| Hand-off read-backs (`make handoff`) | every view read back | pass, 0 misses in ten reports | pass (R27, R28) |
| CI on a clean clone | about 20 minutes | 8 min 35 s, 11 passed (at `3188b77`) | 11 to 14 minutes |

The locked cell counts are ceilings at twice the estimates. Every own check
passed on R36 (flat timing, insertion and skew, keep-out, PLL supply drop,
SLVT share, scan shift through every chain, four-state run, partition
floorplan).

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
- In OpenROAD 26Q2 the resizer builds a routed net's buffer tree from the
  global router's route map, which holds no route for a net that already
  has detailed wires; the fault is in the resizer, not in the flow (R30,
  `runs/r30_resizer_route_map.rst`). The move is then skipped with
  `RSZ-0075`, or `RSZ-0074` stops `repair_timing` when a load shares the
  driver's routing cell, as it did once in every chain of release 1.1
  (R25, R27, R28). The strip's routed setup repair now skips buffering;
  the rule that holds a stopped net and repeats the round stays as a
  fallback. R30 also saw the repair's incremental router remove the
  detailed wires of nets whose cells only changed threshold flavour, which
  the detailed router then routes again; this was not followed further.
- The partition's clock slew at TT reads 58.0 ps against its 60 ps limit
  on the ring reset synchronizer's clock pin (R36; 54.2 ps in R34, 44.6 in
  release 1.1). The pin's leaf net, `clknet_3_2_0_ring_clk`, runs from a
  `BUFx12` at (81.2, 22.7) um to five ring registers near it and to the
  two stages of the ring reset synchronizer at the south edge, 82 um of
  wire with 41 um on M3; it was placed and routed alike in R34 and R36
  (81.8 and 81.6 um), so the 3.8 ps between them comes from elsewhere and
  was not traced. A leaf of its own for the synchronizer would shorten it.
- The partition's worst static drop rose from 0.41% (R28) to 0.47% (R36,
  0.54% in R34), within its 0.8%, because the new tree placed branch
  buffers in the channel between the SRAM columns where the worst node
  lies.
- The strip's global-route stage ended 8.8 ps short of setup at SS in R36
  (R34: +5.9 ps); the routed ECO recovered it, and the cause was not traced.
- The further power causes that R29 lists (register banks, the clock
  tree's drive, leakage off the critical paths, under 2 mW a partition)
  were not taken up, since the goals were met.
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
make power-breakdown RUN=R29 SIGNOFF_RUN=R28 POWER_BUILD=build   # workload power by group, unit and cause (a report)
```

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through placement with its floorplan check, the own checks that need no
routed layout and their self-tests, and `signoff run --early` at both
levels. `make signoff` writes each level's verdict under `build/signoff/`
and records the figures in `runs/signoff.csv`. Build results go to
`build/`, which is never committed.
