# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R17: four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed.png)

![Routed partition sdd_port_group, R09: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed.png)

The design is **not signed off**. The partition `sdd_port_group` passes
`signoff` (SIGNOFF PASS, R09). The strip was rebuilt by `make` with a
corrected PLL timing view, a shift-mode hold session after global routing
and the fixes of R16's open items, and judged by `signoff run` in both modes
(R17). Its port skew, IR drop, gate-level runs, LVS, placement, routing and
constraints pass, and the hand-off views read back. Setup misses by 35.7 ps
on ten endpoints, hold in shift by 11.8 ps on one, three pins exceed the
slew limit by 1.2 ps, 39 DRC markers remain, and the latency goal is open.
Each stands in `signoff/pending` with its figure and cause, and below. The
figures come from the R17 records.

## Targets and results

Each figure names the run that gave it (`runs/`). Slack is at SS with 5% OCV
unless a row says otherwise. Figures on paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition, `signoff` | SIGNOFF PASS | SIGNOFF PASS | R09 |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.4 ps SS / +7.6 ps FF | R09 |
| Static IR, partition | 0.8% | 0.35% VDD, 0.41% VSS | R09 |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, drc and goals open (pending rows); the `clocks` row had nothing left under it and is removed | R17 |
| DRC / LVS / routing, strip, `signoff` | clean | 31 V8.AUX.1, 4 LIG.LISD.S.9A, 4 NSELECT.PSELECT.AUX.1 (sampled windows); LVS and routing clean | R17 |
| Setup, strip, `signoff`, func | no negative slack | -35.7 ps SS (10 endpoints, 8 of them port 3's `fev_valid`) | R17 |
| Hold, strip, `signoff` | no negative slack | func +4.0 ps FF; shift -11.8 ps SS, -10.3 ps TT, -11.1 ps FF on one endpoint | R17 |
| Flat timing across both levels | no negative slack | setup -67.8 ps SS func; hold in shift -23.5 ps SS, -10.9 ps FF; func hold passes | R17 |
| Insertion delay, PLL output to any flop | 595 ps | 502.8 ps (own script, SS derated, extracted) | R17 |
| Skew across partitions | 100 ps | 104.3 ps (own script, SS derated, extracted) | R17 |
| Clock latency / skew, strip, `signoff` | | 742 ps, 87.6 ps | R17 |
| Port skew, strip, clk_core | 47.05 ps | 9.1 ps | R17 |
| Static IR, strip, `signoff` | 1.2% | 1.18% | R17 |
| Keep-out clear | nothing inside | one foreign net 0.026 um inside the corridor's north edge | R17 |
| PLL supply drop | 2% | 0.0075% (own script) | R17 |
| SLVT share of cells | 32% | 5.12% strip with its partitions | R17 |
| Channels between partitions | 10 um | 3.888 um | R08 |
| Strip power, workload, SS | | 253.57 mW | R17 |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended (east and west), 11 at most on the workload, 23 for eight at once, 103 in the overload burst | R17 |
| Events per partition | 500 per 1000 cycles | 500 | R17 |
| Cells | estimates 24,000 partition, 16,000 top | 26,013 partition (R09), 16,241 top at synthesis (R17) | R09, R17 |
| Die area | 20,400 / 215,000 um2 | 19,897 / 211,795 um2 | R09, R17 |

The locked cell counts are ceilings at twice the estimates. The partition
is 8% and the top 1.5% above their estimates.

## Open items

- Setup misses by up to 35.7 ps on port 3's `fev_valid` into each
  partition, whose port buffer the shift session made an `HB4xp67` delay
  cell for shift hold without seeing the functional slack, and by 28.4 and
  21.7 ps on two list paths (R17).
- Hold in shift misses by 11.8 ps from `scan_in[8]` into the first flop of
  the top's chain 8, where the flow read +6.9 ps (R17).
- Three pins exceed the 320 ps slew limit at SS by up to 1.2 ps (R17).
- DRC: 31 V8 markers beside the keep-out's south-west corner and 8 markers
  where delay cells, taps and fill abut in the edge bands (R17).
- One foreign net reaches 0.026 um into the keep-out corridor from the
  north (own check, R17).
- Skew across the partitions reads 104.3 ps against 100 ps in the own
  flat clock check (R17).
- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`.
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
