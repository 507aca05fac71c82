# Killifish-SDD: slow-drain detector strip

Killifish-SDD is the exchange-aware slow-drain detector of a 64-port Fibre
Channel director port ASIC, one strip for each 32-port half. Eight mirrored
port-group partitions (`sdd_port_group`, four ports each, four 256x128
exchange-table SRAMs and one 256x64 totals SRAM) sit around a spine top level
(`sdd_strip`) that merges their candidates into a ranked list of the worst
initiators, holds the register-ring master and carries the core PLL. It is
built in ASAP7 at 1.0625 GHz (941 ps).

![Routed strip, R16: four partitions north and four mirrored south of the spine, PLL keep-out at the centre](runs/sdd_strip_routed.png)

![Routed partition sdd_port_group, R09: five upright SRAMs, port pins on the north edge](runs/sdd_port_group_routed.png)

The design is **not signed off**. The partition `sdd_port_group` passes
`signoff` (SIGNOFF PASS, R09). The strip was rebuilt at full size on the
new ranked list (largest single-partition total, `RANK_DEPTH` 17, R13) and
judged by `signoff run` in both modes (R16): SIGNOFF FAIL. Its IR drop, port
buffers, gate-level runs, `pc_clk` constraints and routing now pass. Setup
misses by 2.4 ps on two endpoints, hold in shift mode by up to 28.7 ps, one
port register's skew, nine slew pins by 2.9 ps and 721 V6 spacing markers
in the edge bands remain, and the latency goal is open. Each stands in
`signoff/pending` with its figure and cause, and below. The figures come
from commit `ffd838b` and its run records.

## Targets and results

Each figure names the run that gave it (`runs/`). Slack is at SS with 5% OCV
unless a row says otherwise. Figures on paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition, `signoff` | SIGNOFF PASS | SIGNOFF PASS | R09 |
| Setup / hold, partition, `signoff`, both modes | no negative slack | +5.4 ps SS / +7.6 ps FF | R09 |
| Static IR, partition | 0.8% | 0.35% VDD, 0.41% VSS | R09 |
| Strip, `signoff` | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks, drc fail; placement and lvs fail before the bands' fill and pass after it; goals open | R16 |
| DRC / LVS / routing, strip, `signoff` | clean | 721 V6.S.1-2-3 markers (430 of 2,150 windows sampled); LVS clean and routing clean after the fill | R16 |
| Setup, strip, `signoff`, func | no negative slack | -2.4 ps SS (2 endpoints) | R16 |
| Hold, strip, `signoff` | no negative slack | func passes at FF; shift -26.7 ps SS, -28.7 ps TT, -28.4 ps FF | R16 |
| Flat timing across both levels | no negative slack | setup -2.4 ps SS; hold in shift -23.0 ps SS, -29.3 ps FF; func hold passes | R16 |
| Insertion delay, PLL output to any flop | 595 ps | 492.3 ps (own script, SS derated, extracted) | R16 |
| Skew across partitions | 100 ps | 97.9 ps (own script, SS derated, extracted) | R16 |
| Port skew, strip, clk_core | 47.05 ps | 68.5 ps on one register | R16 |
| Static IR, strip, `signoff` | 1.2% | within 1.2% on both nets (check passes) | R16 |
| PLL supply drop | 2% | 0.0075% (own script) | R16 |
| Keep-out clear | nothing inside | four foreign nets 0.01 to 1.0 um inside the corridor's north end | R16 |
| SLVT share of cells | 32% | 4.98% strip with its partitions | R16 |
| Channels between partitions | 10 um | 3.888 um | R08 |
| Strip power, workload, SS | | 253.45 mW | R16 |
| Event to ranked-list update | 14 cycles, every event | 9 uncontended (east and west), 11 at most on the workload, 23 for eight at once, 103 in the overload burst | R16 |
| Events per partition | 500 per 1000 cycles | 500 | R16 |
| Cells | estimates 24,000 partition, 16,000 top | 26,013 partition (R09), 16,241 top at synthesis (R16) | R09, R16 |
| Die area | 20,400 / 215,000 um2 | 19,897 / 210,873 um2 | R09, R16 |

The locked cell counts are ceilings at twice the estimates. The partition
is 8% and the top 1.5% above their estimates.

## Open items

- Hold in shift mode misses by up to 28.7 ps on 3,006 to 4,739 scan inputs.
  The flow repairs hold with the functional SDC and `scan_en` free, but in
  shift the clock comes through the PLL's bypass, where the timer gives
  13 ps less common-path credit. A shift round of the ECO stage closes them
  at the cost of about 10,000 hold buffers (R14) and is not yet in the chain.
- Setup misses by 2.4 ps on two merge endpoints after extraction (R16).
- One port register (stream 4's `spare_valid`) is clocked 68 ps before the
  mean, against 47.05 ps (R16).
- Nine pins are over the 320 ps slew limit at FF by up to 2.9 ps (R16).
- 721 V6 spacing markers lie in the edge bands' via stacks, whose V6 keeps
  `pdngen`'s default cut pitch (R16).
- Four foreign nets reach up to 1 um into the keep-out corridor from the
  north, where the upper channel is now 4.93 um (own check, R16).
- The latency limit of 14 cycles is missed whenever four or more candidates
  meet at the merge (23 cycles for eight, 103 in the overload burst),
  because the list takes one candidate every second cycle. This is listed
  in `signoff/pending`.
- The hand-off views are built (`make handoff`), but the strip's Liberty
  model misses its read-back against flat timing on 370 port slacks (output
  hold from the late path only, no derates), so port-controller hold must be
  signed off flat at the chip (doc/integration.rst).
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
make eco-strip           # routed timing ECO of the strip (not in the chain to GDS yet)
make model-test          # reference model tests
```

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through placement with its floorplan check, the own checks that need no
routed layout and their self-tests, and `signoff run --early` at both
levels. `make signoff` writes each level's verdict under `build/signoff/`
and records the figures in `runs/signoff.csv`. Build results go to
`build/`, which is never committed.
