# Goldsinny-MBP

`mbp_slice` is the market-by-price delta generator of one publish slice of an
exchange matching-engine chip. It holds the 14 best price levels of both sides
of 128 instruments, one level in each of 14 banks of `fakeram_256x64`, takes one
order event every two cycles from the matching core on a 128-bit valid/ready
port and sends up to two book deltas for each event to the feed publisher on a
160-bit port, one every cycle at full rate: 200 Gb/s at 1.25 GHz. It is one
flat ASAP7 block, with APB registers on a 100 MHz clock of their own. It comes in four
layouts of one RTL: the 1.25 GHz grade (releases 1.0 to 1.5); the 1.4 GHz grade (release
1.6, 224 Gb/s), a layout of its own in the same outline, with the same pins, bump map and
grid; the compact derivative (release 1.7), the 1.25 GHz block in 80% of that die area,
with its own outline, pin positions and bump map and the same pins in the same order; and
the twelve-level derivative (release 1.8), the same RTL at a depth of 12, with twelve
banks, in 70% of the grades' die area and its own outline, pin positions, bump map and grid.

<img src="doc/layout.png" alt="Placed cells of mbp_slice by unit, with the banks numbered by level" width="560">

Placed cells by unit, the 14 banks numbered by level and the 42 spare modules as crosses,
orange where release 1.5's change took spares, from the layout of release 1.5, commit
183b8fe (`make picture`).

<img src="doc/layout_1g4.png" alt="Placed cells of the 1.4 GHz grade by unit" width="560">

The 1.4 GHz grade's layout in the same outline, its 45 spare modules all free, from run
r20 of release 1.6 (`make GRADE=1g4 picture PICTURE=doc/layout_1g4.png`).

<img src="doc/layout_compact.png" alt="Placed cells of the compact derivative by unit" width="560">

The compact derivative's layout in its own outline of 191.376 x 119.610 um, its 43 spare
modules all free, from run r22 of release 1.7 (`make GRADE=compact picture`).

<img src="doc/layout_depth12.png" alt="Placed cells of the twelve-level derivative by unit" width="560">

The twelve-level derivative's layout in its own outline of 178.848 x 111.780 um, twelve
banks in two rows of six, its 43 spare modules all free, from run r24 of release 1.8
(`make GRADE=depth12 picture`).

The block is **not signed off**. Release 1.5 (commit 183b8fe, run r19, under
[Releases](#releases)) adds the HOLD register, which stops the delta output at a delta
boundary while the feed publisher's link restarts (Interface, Holding the output), as a
metal-only change of release 1.4's routed layout: the flow rebuilds release 1.4 from its
own commit, and a scripted ECO stage takes 30 spare cells and rewires 107 pins in M1 to
M6 and V1 to V5 alone. Sign-off proves the base layers, pins, pin order, outline and the
masks V6 to V9 and M7 to M9 unchanged (`frozen`), and the patched netlist equal to the
new RTL (`equiv`, `rtl`). Its whole sign-off run passes every check but one: `drc` fails
rule M4.S.2 at the banks' own pins, which the project takes as a fault of the sign-off
command and lists with its reason under [Open items](#open-items); so the verdict is
SIGNOFF OPEN, and the release run is SIGNOFF FAIL. Release 1.4 (commit 497470c) added the
spare cells, and release 1.3 (commit 8babea0) the per-bank clock gates for power; the
peak power target of release 1.3 stays open. Release 1.6 adds the 1.4 GHz grade, a layout
of its own of release 1.5's RTL in the same outline; its sign-off run ends the same way,
open on the same rule of its own configuration. Release 1.7 adds the compact derivative,
release 1.5's RTL at 1.25 GHz laid out again in 79.8% of the die area, which meets every
limit and every target of its own but the same M4.S.2 rule, and ends open the same way.
Release 1.8 adds the twelve-level derivative, release 1.5's RTL at a depth of 12 (one
define, set by its design file) in 69.7% of the die area, which meets every limit of its
own locked file and every target of the project's own but the same M4.S.2 rule, and ends
open the same way.

## Targets and results

### 1.25 GHz grade

Figures are from the whole sign-off run r19 ([record](runs/r19_release_1_5.rst)),
`make signoff` on a clean checkout of commit 183b8fe, except where a row names another
source. Release 1.4's figure (run r18, commit 497470c) stands in brackets where it
differs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 GHz at SS, 0.63 V, 100 C, 5% OCV; release 1.5 keeps at least +39 ps | setup +65.5 ps | sign-off r19, 183b8fe, `func` at SS |
| Flat timing across levels | every path, across levels | one level, so the block's own timing is the flat timing | sign-off r19, 183b8fe |
| Hold | SS and FF; release 1.5 keeps at least +4.1 ps at FF | +5.9 ps (FF) [+6.0], +25.7 ps (SS) [+25.3] | sign-off r19, 183b8fe |
| Paths of the change | every path through a net of the change | setup at least +114.9 ps (SS), hold at least +18.2 ps (FF) | `make eco-paths`, on the build of 183b8fe's flow |
| Scan shift | 100 MHz | setup +549 ps, hold +5.9 ps | sign-off r19, 183b8fe, `shift` |
| Full scan | every register in a chain | 9 chains, 7,580 flip-flops with HOLD in chain 0 (943) | `make scan-flush`, r19, 183b8fe |
| Egress | at least 200 Gb/s | 200.00 Gb/s | sign-off r19, 183b8fe, testbench workload run |
| Event to first delta | at most 9 cycles | 7 cycles | sign-off r19, 183b8fe, every run without back-pressure |
| Cells | at most 45,000 | 22,453 logic cells [22,492], 26,437 placed | sign-off r19, 183b8fe |
| SLVT share | at most 35% of cells | 8.4% of the final netlist | `make check-slvt`, r19, 183b8fe |
| Outline, pins | rectangle 1.6:1, 52% at the start, die 28,690 to 28,700 um2; pin order as released | 214.272 x 133.920 um (28,695 um2), 1.6000:1, 51.7%; pins, pin order and outline unchanged from release 1.4 | sign-off r19 (`frozen`) and `make check-outline`, 183b8fe |
| Metal-only change | base layers as release 1.4's, as few masks as the routing allows | base layers, pins, pin order, outline and V0, V6 to V9, M7 to M9, Pad unchanged; M1 to M6, V1 to V5 changed | sign-off r19 (`frozen`, 13 of 13), 183b8fe |
| Equivalence | final netlist equal to the synthesized new RTL and to the RTL | equivalent | sign-off r19 (`equiv`, `rtl`), 183b8fe; `make equiv` in CI |
| Port register skew | ASAP7: 5% or 30 ps | 29.1 ps (the event register, 25 ps ahead by design) | sign-off r19, 183b8fe |
| Clock | tree built, slew at most 60 ps | 241 ps insertion at SS, 38.1 ps skew, 29.7 ps slew | sign-off r19, 183b8fe |
| Bank clock advance | 60 to 80 ps ahead of the registers at SS | 68.7 to 70.7 ps | `make check-clocks`, r19, 183b8fe |
| Peak power, sustained window | at most release 1.4's 58.02 mW plus 0.3 mW | 58.03 mW | sign-off r19, 183b8fe |
| Peak power against release 1.2 | 15% below 64.82 mW (release 1.3) | **10.5% below**, open | sign-off r19; baseline r15 |
| Idle power, with activity | at most 10 mW at TT | 3.47 mW | `make idle-power`, r19, 183b8fe |
| Static drop, sign-off | 2.4% at the workload's power | 1.55% (VSS), 1.15% (VDD) at 58.0 mW | sign-off r19, 183b8fe |
| Static drop, own analysis | 3% at 1.25 times the workload's power | 1.94% (VSS), 1.43% (VDD) at 72.5 mW | `make ir`, r19, 183b8fe |
| Routing | M1 to M7 signals, no marker | 0 router violations | sign-off r19, 183b8fe |
| DRC | no class beyond a stock block's | **M4.S.2 at bank pins (204 in 62 windows)**, the command's fault, open | sign-off r19 and `make drc-pins`, 183b8fe |
| LVS | clean | pass | sign-off r19, 183b8fe |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | sign-off r19, 183b8fe |
| HOLD tests | each test fails on a broken copy | 6 of 6 runs pass; 4 of 4 broken copies fail | `make check-hold`, `make check-hold-rejects`, CI |
| Spare cells | taken spares known, the rest free and in reach | 30 taken, 516 free, every core flip-flop within 19.3 um of a module | `make check-spares`, r19, 183b8fe |
| Hand-off views | committed views equal to the rebuilt ones | 8 of 8 equal | sign-off r19 (rebuilt), 183b8fe |
| Liberty model against the block | own check, 2 ps, on sign-off's extraction | within 0.01 ps at SS and TT and 0.25 ps at FF, on 2,112 setup and hold and 2,496 clock-to-output points a corner | `make check-views`, r19, 183b8fe |

### 1.4 GHz grade

Figures are from sign-off's record run r20 on the working build of release 1.6
([record](runs/r20_release_1_6.rst)) and the project's own checks on the same build,
except where a row names another source. The release run r21, `make GRADE=1g4 signoff`
on a clean checkout of the release commit 7faf73c, rebuilt the same database and gave the
same figures. Release 1.5's figure (1.25 GHz grade, r19)
stands in brackets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.4 GHz (0.714 ns) at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup +72.9 ps [+65.5 at 0.8 ns] | sign-off r20, `func` at SS |
| Hold | SS and FF, 10 ps | +8.7 ps (FF) [+5.9], +25.7 ps (SS) | sign-off r20 |
| Classes within 10 ps of zero | reported | hold at FF only: ports +7.9 ps, scan hops +8.5, from the event register +8.7 | `make GRADE=1g4 path-classes`, r20 |
| Scan shift | 100 MHz | setup +506 ps, hold +8.7 ps | sign-off r20, `shift` |
| Port budgets | 286 ps in, 321 ps out | met, in `func` and `shift` | sign-off r20 (`sdc`, `slack`) |
| Port register skew | 5% of the period, 35.7 ps | 26.1 ps [29.1 of 40] | sign-off r20 |
| Egress | at least 224 Gb/s | 224.09 Gb/s | sign-off r20, testbench workload run at 0.714 ns |
| Event to first delta | at most 9 cycles | 7 cycles | sign-off r20 |
| Cells | at most 45,000 | 22,737 logic cells, 28,478 in the final netlist | sign-off r20, `make GRADE=1g4 check-slvt` |
| SLVT share | at most 35% of cells | 12.8% of the final netlist [8.4%] | `make GRADE=1g4 check-slvt`, r20 |
| Outline, pins, pin order | the 1.25 GHz grade's | unchanged (`frozen`: pins, pin_order, outline); LEF size and 398 pins as release 1.5's | sign-off r20, `make GRADE=1g4 check-grade-match` |
| Bump map, grid | the 1.25 GHz grade's | the same files; bump map and every supply wire equal | `make GRADE=1g4 check-grade-match`, r20 |
| Static drop, sign-off | 2.4% at the grade's peak | 1.96% (VSS) at 65.5 mW [1.55% at 58.0] | sign-off r20 |
| Static drop, own analysis | 3% at 1.25 times the grade's peak | 2.45% (VSS), 1.63% (VDD) at 81.8 mW | `make GRADE=1g4 ir`, r20 |
| Peak power, sustained window | reported | 65.47 mW [58.03] | sign-off r20 |
| Idle power | at most 10 mW at TT | 3.59 mW [3.47]; leakage 1.88 mW [1.86] | `make GRADE=1g4 idle-power`, r20 |
| Spare cells | every core flip-flop within 20 um of a module | 45 modules, 585 cells, worst 18.9 um | `make GRADE=1g4 check-spares`, r20 |
| Full scan | every register in a chain | 9 chains, 7,580 flip-flops | `make GRADE=1g4 scan-flush`, r20 |
| Routing, LVS | M1 to M7 signals, 0 router violations, clean | 0 violations, LVS pass | sign-off r20 |
| DRC | no class beyond a stock block's | **M4.S.2 at bank pins (236)**, the command's fault, open | sign-off r20 and `make GRADE=1g4 drc-pins` |
| Coverage, mutants | as the 1.25 GHz grade | 100%, 100% | sign-off r20 |
| Hand-off views | committed views equal to the rebuilt ones | 8 of 8 equal (`views/1g4`) | sign-off r20 (rebuilt) |
| Liberty model against the block | own check, 2 ps | within 0.41 ps at SS, 0.22 at TT and 0.16 at FF, on 2,112 setup and hold and 2,496 clock-to-output points a corner | `make GRADE=1g4 check-views`, r20 |

### Compact derivative

Figures are from the derivative's whole sign-off run on the working build of release 1.7
([record](runs/r22_release_1_7.rst)) and the project's own checks on the same build,
except where a row names another source. The release run r23, `make GRADE=compact
signoff` on a clean checkout of the release commit a1fc98a, rebuilt the same database
(0af003a6...) and gave the same figures. The 1.25 GHz grade's figure
(release 1.5, r19) stands in brackets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.25 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup +65.8 ps [+65.5] | sign-off r22, `func` at SS |
| Hold | SS and FF, 10 ps | +4.6 ps (FF) [+5.9], +19.4 ps (SS) [+25.7] | sign-off r22 |
| Classes within 10 ps of zero | reported | hold at FF only: from the event register +4.6 ps, scan hops +6.3, bank reads +6.3, ingress +7.2, update loop +7.5, APB +7.9 | `make GRADE=compact path-classes`, r22 |
| Scan shift | 100 MHz | setup +442.6 ps, hold +4.6 ps | sign-off r22, `shift` |
| Port budgets | 320 ps in, 360 ps out; APB 4 ns | met, in `func` and `shift` | sign-off r22 (`sdc`, `slack`) |
| Port register skew | 5% of the period, 40 ps | 31.2 ps [29.1] | sign-off r22 |
| Bank clock advance | 60 to 80 ps ahead of the registers at SS | 71.1 to 74.9 ps (aim 75) [68.7 to 70.7] | `make GRADE=compact check-clocks`, r22 |
| Egress | at least 200 Gb/s | 200.00 Gb/s | sign-off r22, testbench workload run |
| Event to first delta | at most 9 cycles | 7 cycles | sign-off r22 |
| Cells | at most 45,000 | 22,453 logic cells, 26,779 placed [26,437] | sign-off r22 |
| SLVT share | at most 35% of cells | 5.9% of the final netlist [8.4%] | `make GRADE=compact check-slvt`, r22 |
| Die area | 22,670 to 22,956 um2 | 22,890.5 um2 (191.376 x 119.610 um), 79.8% of 28,695.3 | sign-off r22 (`goals`) |
| Outline | 1.6:1, starting utilization near 65% | 1.6000:1, 65.2% | `make GRADE=compact check-outline`, r22 |
| Pin order | the 1.25 GHz grade's ports and order | unchanged (`frozen`: ports, pin_order); 292 south pins at 0.624 um, 102 APB and scan pins at 0.240 um | sign-off r22, `make GRADE=compact check-floorplan` |
| Static drop, sign-off | 2.4% at the workload's power | 1.86% (VDD) at 58.0 mW [1.55%] | sign-off r22 |
| Static drop, own analysis | 3% at 1.25 times the workload's power | 2.32% (VDD), 2.30% (VSS) at 72.5 mW [1.94%] | `make GRADE=compact ir`, r22 |
| Peak power, sustained window | at most 58.33 mW (58.03 plus 0.3) | 58.03 mW [58.03]; wire 302,139 um [303,270] | sign-off r22 |
| Idle power | at most 10 mW at TT | 3.36 mW [3.47]; leakage 1.85 mW [1.86] | `make GRADE=compact idle-power`, r22 |
| Spare cells | every core flip-flop within 20 um of a module | 43 modules, 559 cells, worst 19.4 um | `make GRADE=compact check-spares`, r22 |
| Full scan | every register in a chain | 9 chains, 7,580 flip-flops | `make GRADE=compact scan-flush`, r22 |
| Routing, LVS | M1 to M7 signals, 0 router violations, clean | 0 violations, LVS pass | sign-off r22 |
| DRC | no class beyond a stock block's | **M4.S.2 at bank pins (64 in 48 windows)**, the command's fault, open | sign-off r22 and `make GRADE=compact drc-pins` |
| Coverage, mutants | as the 1.25 GHz grade | 100%, 100%; 30 of 30, 20 of 20 | sign-off r22 |
| Hand-off views | committed views equal to the rebuilt ones | 8 of 8 equal (`views/compact`) | sign-off r22 (rebuilt) |
| Liberty model against the block | own check, 2 ps | within 0.31 ps at SS, 0.34 at TT and 0.17 at FF, on 2,112 setup and hold and 2,496 clock-to-output points a corner | `make GRADE=compact check-views`, r22 |

### Twelve-level derivative

Figures are from the derivative's whole sign-off run on the working build of release 1.8
([record](runs/r24_release_1_8.rst)) and the project's own checks on the same build,
except where a row names another source. The release run r25, `make GRADE=depth12
signoff` on a clean checkout of the release commit 152ad10, rebuilt the same database
(f2b62f6c...) and gave the same figures. The 1.25 GHz grade's figure (release 1.5, r19) stands in brackets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.25 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps | setup +60.7 ps [+65.5] | sign-off r24, `func` at SS |
| Hold | SS and FF, 10 ps | +6.0 ps (FF) [+5.9], +21.9 ps (SS) [+25.7] | sign-off r24 |
| Classes within 10 ps of zero | reported | hold at FF only: ports +6.5 ps, scan hops +6.8, ingress +6.8, bank reads +7.0, from the event register +7.8, APB +9.1, update loop +9.4 | `make GRADE=depth12 path-classes`, r24 |
| Scan shift | 100 MHz | setup +598.7 ps, hold +6.0 ps | sign-off r24, `shift` |
| Port budgets | 320 ps in, 360 ps out; APB 4 ns | met, in `func` and `shift` | sign-off r24 (`sdc`, `slack`) |
| Port register skew | 5% of the period, 40 ps | 23.9 ps [29.1] | sign-off r24 |
| Bank clock advance | 60 to 80 ps ahead of the registers at SS | 74.7 to 76.0 ps (aim 75) [68.7 to 70.7] | `make GRADE=depth12 check-clocks`, r24 |
| Egress | at least 200 Gb/s | 200.00 Gb/s | sign-off r24, testbench workload run at depth 12 |
| Event to first delta | at most 9 cycles | 7 cycles | sign-off r24 |
| Cells | at most 40,400 | 20,162 logic cells, 24,638 placed [26,437] | sign-off r24 |
| SLVT share | at most 35% of cells | 5.1% of the final netlist [8.4%] | `make GRADE=depth12 check-slvt`, r24 |
| Die area | 19,512.8 to 20,086.7 um2 | 19,991.6 um2 (178.848 x 111.780 um), 69.7% of 28,695.3 | sign-off r24 (`goals`) |
| Outline | 1.6:1, starting utilization near 65% | 1.6000:1, 65.3% | `make GRADE=depth12 check-outline`, r24 |
| Pin order | the 1.25 GHz grade's ports and order | unchanged (`frozen`: ports, pin_order); 292 south pins at 0.576 um; north pins off the M5 strap tracks | sign-off r24, `make GRADE=depth12 check-floorplan` |
| Static drop, sign-off | 2.4% at the workload's power | 1.69% (VDD) at 49.7 mW [1.55%] | sign-off r24 |
| Static drop, own analysis | 3% at 1.25 times the workload's power | 2.11% (VDD), 1.45% (VSS) at 62.1 mW [1.94%] | `make GRADE=depth12 ir`, r24 |
| Peak power, sustained window | at most 52.0 mW | 49.71 mW [58.03], banks 35.03 mW [41.85]; wire 270,764 um [303,270] | sign-off r24 |
| Idle power | at most 10 mW at TT | 3.13 mW [3.47]; leakage 1.59 mW [1.86] | `make GRADE=depth12 idle-power`, r24 |
| Spare cells | every core flip-flop within 20 um of a module | 43 modules, 559 cells, worst 16.1 um | `make GRADE=depth12 check-spares`, r24 |
| Full scan | every register in a chain | 9 chains, 6,838 flip-flops | `make GRADE=depth12 scan-flush`, r24 |
| Routing, LVS | M1 to M7 signals, 0 router violations, clean | 0 violations, LVS pass | sign-off r24 |
| DRC | no class beyond a stock block's | **M4.S.2 at bank pins (100 in 44 windows)**, the command's fault, open | sign-off r24 and `make GRADE=depth12 drc-pins` |
| Testbench, coverage, mutants at depth 12 | as the 1.25 GHz grade | 14 of 14 items; lines and branches 100% (320 and 131); mutants 30 of 30, control 20 of 20 | sign-off r24 |
| Hand-off views | committed views equal to the rebuilt ones | 8 views in `views/depth12` | sign-off r25 (rebuilt) |
| Liberty model against the block | own check, 2 ps | within 0.01 ps at SS and FF and 0.20 ps at TT, on 2,112 setup and hold and 2,496 clock-to-output points a corner | `make GRADE=depth12 check-views`, r24 |

### What CI runs and what only the release run covers

| Configuration | CI (`make ci`) | Only the whole sign-off (`make signoff`) |
|---|---|---|
| 1.25 GHz grade | testbench, coverage and mutants at depth 14; the flow to placement and its checks; the flow's bad inputs; reset check, equivalence, early sign-off, assertions, HOLD bench, spares and scan flush on the final layout | drop, power, idle power, views and their check, the rest of sign-off |
| 1.4 GHz grade | testbench at 1.4 GHz, layout to GDS, floorplan, outline, SLVT, placed path classes, equivalence, spares, scan flush, grade match with its bad inputs, a late port register | coverage and mutants at 1.4 GHz, drop, power, views and their check, the rest of sign-off |
| Compact derivative | layout to GDS, floorplan, outline with a bad input, SLVT, placed path classes, equivalence, spares, scan flush, `frozen` | drop, power, idle power, views and their check, the rest of sign-off |
| Twelve-level derivative | testbench, coverage and mutants at depth 12; layout to GDS, floorplan with two bad pin inputs, outline, SLVT, placed path classes, equivalence, spares, scan flush, `frozen` | drop, power, idle power, views and their check, the assertion runs and the reset check at depth 12, `hold-compare`, the rest of sign-off |

## Power

Release 1.2's sign-off power check ran over the whole workload run. Since release 1.3 it
counts the testbench's sustained window (FIGUREs `window_start_ns` to `window_end_ns` of
the workload run), and the idle power is sign-off's power check in a configuration of its
own (`signoff/mbp_slice_idle.toml`), on 2,500 cycles of the extra testbench's idle run
with both clocks running, no event and no APB access (FIGUREs `idle_start_ns` to
`idle_end_ns`). Both are at TT. The baseline is release 1.2's routed database
([run r15](runs/r15_power_baseline.rst)), the recovery is in
[run r16](runs/r16_power_recovery.rst), and release 1.3's figures are from
[run r17](runs/r17_release_1_3.rst), commit 8babea0.

| Figure | Release 1.2 (r15, c5456f2) | Release 1.3 (r17, 8babea0) | Release 1.4 (r18, 497470c) | Release 1.5 (r19, 183b8fe) | Target |
|---|---|---|---|---|---|
| Peak, sustained window | 64.82 mW (banks 49.40) | 57.43 mW (banks 41.85), 11.4% less | 58.02 mW | 58.03 mW (banks 41.85) | 15% less than 1.2, 55.10 mW: **missed**, open; 1.5 at most 58.32 mW |
| Peak, whole workload run | 63.05 mW | not measured | not measured | not measured | |
| Idle, with activity | 50.30 mW (banks 48.88) | 3.08 mW (banks 1.81, their leakage) | 3.47 mW | 3.47 mW | at most 10 mW |
| Drop at 1.0 x peak, sign-off | VSS 1.81%, VDD 1.35% | VSS 1.64%, VDD 1.18% | VSS 1.55%, VDD 1.15% | VSS 1.55%, VDD 1.15% | 2.4% |
| Drop at 1.25 x peak, `make ir` | VSS 2.26%, VDD 1.69% at 81.0 mW | VSS 2.05%, VDD 1.47% at 71.8 mW | VSS 1.94%, VDD 1.43% at 72.5 mW | VSS 1.94%, VDD 1.43% at 72.5 mW | 3% |
| Hold buffers on `ev_data` | 338 of 578 | 109 of 465 | 106 of 509 | 106 of 509 (no cell changed) | at most half |

An event that writes every bank, an insert or a delete at level 0, still draws what every
event drew in release 1.2, so a stream of them draws the baseline's 64.8 mW, and the grid
stays sized for that. The banks are what limits the peak: the workload's events all insert
or delete within the first eight levels, so an event reads 13.0 banks and writes 9.8 of
14, each a full clock pulse of 2.69 pJ in the kit's Liberty.

## Open items

- **Peak power target** (project row in the pending list): 57.43 mW on the window in
  release 1.3, 11.4% below release 1.2's 64.82 mW against the 15% asked; release 1.4's
  spare flip-flops and release 1.5's change bring it to 58.03 mW (10.5% below). Three attempts, each measured by
  sign-off on the window, leave it there ([run r16](runs/r16_power_recovery.rst)): the
  per-bank gates and write masks, the skipped reads and tighter masks, and cell power
  recovery with a leaner clock tree (not kept). What remains is the banks' reads and
  writes that the workload needs, and 15.6 mW spread over registers, clock tree and logic.
- **drc, M4.S.2** (pending row, reason `tool:`, retried in run r17): the bank's LEF draws
  every fourth signal pin 24 nm from the end of one of the bank's own M4 supply strips,
  against the rule's 40 nm, and the deck counts that gap once a wire connects the pin.
  Router wires end on the pin's inner edge and nothing passes it. The project's own check,
  `make drc-pins`, stands in: every M4.S.2 marker must lie at such a pin, and in every
  run so far every one has. The deck is sampled: seven more seeds
  ([run r09](runs/r09_drc_windows.rst)) checked 140 of the 308 windows and found no
  other rule; the other 168 windows, mostly over the banks and in the east quarter, are
  not checked by sign-off. The flow's own deck ran on M2 to M9 and V3 to V9 over the
  whole die ([run r12](runs/r12_drc_whole_die.rst), release 1.2's layout) and found no
  rule that the sampled windows lack; it does not see the banks' M4, and its front-end,
  M1, V1 and V2 sections did not finish. It was not run again on release 1.3's layout.
- **Liberty models**: the setup, hold and clock-to-output tables are measured with the
  timer that `make check-views` then holds them to, OpenROAD's on sign-off's own
  extraction; the output transition tables and the clock pins' insertion-delay,
  pulse-width and period arcs stay as the router's writer gives them and are not
  compared. The models carry the resets' maximum-delay bounds as setup against the clock
  at the block's pin, which the bounds do not count, so the integration notes ask the top
  to keep its own bound on both reset wires. The flow's ECO and final stages extract with
  a command of the router's own, which OpenROAD lacks (Tools of the flow, section Tool
  settings).
- **What the sign-off testbench alone misses**: the extra testbench (`tests/mbp_cases_tb.sv`,
  counted for coverage and mutants but not at a release) catches a fresh row that is not
  written whole after a core reset (review row P2), and in mutant draw 3 a bit of level
  10's new quantity; the sign-off bench passes both. Three mutants of the fresh-row and
  mask terms that only add writes of a word the bank already holds (a forwarded row
  taken as fresh, a level taken as held) survived both benches in release 1.3; since
  release 1.4 the extra testbench's bank checks catch them (draws 2 and 3: 30 of 30). No output can show
  them, and the mutant check cannot prove them harmless with the banks cut out.
- **Metal-only change**: sign-off's `[frozen]` key `layers` names the masks that must
  stay unchanged (each listed layer is an item that fails on any change), so the
  configuration lists the held masks (V0, V6 to V9, M7 to M9, Pad), and the masks that
  the change alters, M1 to M6 and V1 to V5, are named in the specification (Spare cells,
  HOLD in metal) with the reason for each. M6 and V5 change because three nets that the
  change joins had M6 wire; keeping them would have put the change on `dl_ready`'s path
  (17.8 ps of setup slack in the flow). The flow fails on any router violation, but does
  not compare each untouched net's wires with release 1.4's; sign-off counts 66 nets
  routed again, the 66 that the change touched. The HOLD testbench gets no credit from
  the mutant draw, whose only mutant in the changed lines the sign-off bench caught; its
  four broken copies (`make check-hold-rejects`) stand in. After the change the NAND2
  and NOR2 spares are thin in the north-east corner (the farthest core flip-flop from a
  free NOR2 lies 75 um away), so a later change by the APB side must reach further.
- **1.4 GHz grade**: drc is open on its own M4.S.2 row (236 markers, the same `tool:`
  reason; `make GRADE=1g4 drc-pins` passes). Hold at FF is +8.7 ps, with 25 fabric port
  and 20 scan hop endpoints under 10 ps. The flow-only budget on the free `scan_en` keeps
  200 ps (design review, G10). Since release 1.7 the flow judges the earliest and latest
  port register, not only the event register's mean advance, and `make hold-compare`
  compares its hold at FF with sign-off's endpoint by endpoint (C7, C11). The drop was analysed on the workload at 1.0 and 1.25 times, not on a
  stream that writes every bank. CI runs the grade's testbench, flow and layout checks,
  but its coverage, mutants and views only in the whole sign-off run.
- **Compact derivative**: drc is open on its own M4.S.2 row (64 markers in the 48 windows
  of the default draw, the same `tool:` reason; `make GRADE=compact drc-pins` passes). Hold
  at FF is +4.6 ps, lower than either grade's, and a top that times the block flat reads
  hold inside it 4 to 6 ps worse; the flow's own extraction reads up to 4.4 ps more than
  sign-off's at three endpoints (`make GRADE=compact hold-compare`), a gap between the
  extractors that no per-corner reading closes, since the kit has one set of rules. The
  released layout was detailed-routed with 35 single tracks over the global router's
  reserve (none short of tracks): the density that routes with none draws 58.34 mW against
  the 58.33 mW target. The drop estimate before routing read 1.83% at 1.25 times; the
  released layout reads 2.32%, since the estimate priced the final tree's larger leaf
  buffers at their cells' mean. Eight bumps carry the block's current against twelve in
  the grades, and the north row's two middle bumps take up to 45 mA at the peak by a
  nearest-bump split; no rating per bump is given to the block. The north APB and scan
  pins are 0.240 um apart, and the fabric must follow the south pins' new 0.624 um pitch.
  CI lays the derivative out and runs its layout checks and sign-off's `frozen`, but not
  its drop, power or views, which the whole sign-off runs.
- **Twelve-level derivative**: drc is open on its own M4.S.2 row (100 markers in the 44
  windows of the default draw, the same `tool:` reason; `make GRADE=depth12 drc-pins`
  passes). Hold at FF is +6.0 ps; the flow's own extraction reads up to 3.4 ps more than
  sign-off's at three of 122 endpoints (`make GRADE=depth12 hold-compare`). The drop
  estimate before routing moved by a third between two placements of the same floorplan
  (1.69% and 2.24% at 1.25 times) and read low by a factor of 1.30 against the measured
  2.11%. 23 south pins stand on M5 tracks beside a supply strap, since the fabric abuts
  that edge at one pitch; the north pins keep off them. The grid generator leaves out 55
  M5 to M6 via sites at the bank rows' edges (design review, D9). A detailed route of the
  derivative ran before the review by mistake and was set aside (Runs, r24). The
  drop was analysed on the workload, not on a stream that writes every bank; no bump
  rating is known, and the busiest bump carries 32.2 mA (integration notes, Bump currents
  of every layout).
- **Weaknesses**: the middle event register, which copies the event register on the same
  edge, took 76 hold buffers when the event register moved ahead of the tree, and the
  hold buffers into the row register move with each clock tree; hold at FF is +5.9 ps.
  The idle power comes from a run of the extra testbench, since the sign-off one has no
  idle stretch. Spreading the bank columns over the die was tried and rejected
  ([run r07](runs/r07_bank_columns_spread.rst)), so the east quarter still holds little
  logic.

The RTL was frozen at commit cf1b106 and changed after it in release 1.3, for the power
above, and in release 1.5, for the HOLD register, which is made in metal on release
1.4's layout (specification, section RTL freeze). The grades' outline stays fixed at a
die of 214.272 x 133.920 um and a core of 209.952 x 129.600 um; the compact derivative's
is 191.376 x 119.610 um with a core of 187.056 x 115.290 um, and the twelve-level
derivative's 178.848 x 111.780 um with a core of 174.528 x 107.460 um. The RTL's depth
comes from one define since release 1.8, which the three released layouts' netlists do
not see: they rebuild their recorded databases.

## Releases

Each release is one commit, built by `make signoff` on a clean checkout with an empty
home folder, which rebuilds every result, writes the hand-off (`build/flow/handoff`,
manifest naming the commit) and runs the sign-off command and the project's own checks;
then `signoff run signoff/mbp_slice.toml --release` runs on that build. Releases 1.0 to
1.2 hand off one routed database (`9_final.odb`, sha256 2e165c61...); releases 1.3 and
1.4 have their own, and release 1.5 patches release 1.4's in metal. Release 1.4's commit
stays buildable: release 1.5's flow builds it from that commit (`make base`) and holds
its database to the recorded sha256 (420b333f...).

### Since release 1.8

The layouts, RTL and constraints are release 1.8's. The interface specification, the
specification and the integration notes were corrected in ten places (commit 37e0bbf):
when `ev_ready` counts the delta queue's places, a power-up lead of 40 ns of `presetn`
over `rst_n`, resets of at least 80 ns and eight `pclk` cycles, how long an APB access
that meets a core reset waits, quantities at `QMAX` and counts above `CMAX`, what each
reset leaves alone, when `ev_ready` returns, stopped clocks and when each counter counts.
The testbench puts the APB master's bus on the ports 0.5 ns after each `pclk` edge, draws
the idle bus's noise in full, and checks that a CONTROL or HOLD write cut by `presetn`
leaves its register old or written and the other untouched, with HOLD writes cut in each
of ten cycles (commits 8e4a93d and cb30652, [record](runs/r26_testbench_apb_drive.rst)).
Its ten runs pass at depths 14 and 12 and at 0.714 ns, and it alone now reaches every
line and branch of the RTL. On clean checkouts of cb30652 the four layouts' `make signoff`
rebuild their released databases and end SIGNOFF OPEN on their drc rows alone, with the
bench and gatesim passing, and CI passes (62 of 62).

### Release 1.8

Commit 152ad10, the twelve-level derivative ([record](runs/r24_release_1_8.rst)): release 1.5's RTL at
`DEPTH` 12, with twelve banks, laid out afresh at 1.25 GHz in a die of 178.848 x 111.780
um, 69.7% of the grades' (specification, The twelve-level derivative), built by `make
GRADE=depth12` and signed off with `signoff/mbp_slice_depth12.toml`, views in
`views/depth12`. The RTL's depth now comes from one define, `MBP_DEPTH`, 14 unless the
design file sets it, and the testbench takes its depth from the same define; at depth 14
the netlists of the three released layouts are byte for byte those of their records, and
the ten testbench runs print the same lines. At depth 12 one run showed a sampling race of
the testbench's APB drive, kept off in this release by leaving HOLD's index out of the idle
bus's noise (Runs, r24), and mended at its cause after it (Runs, r26). The ports, registers,
clocks, budgets and pin order are the 1.25 GHz grade's, at new positions, with the north
pins off the M5 strap tracks, on a bump map of eight bumps by the same rule and the
grades' straps. The baseline, to global route, met every setup class; the review (design
review, D1 to D11) found the probe timing on ideal clocks and the pin rule too wide and too
loose, both fixed before the first reviewed detailed route, which met every limit and
target at once: peak 49.71 mW against 52.0, drop 2.11% at 1.25 times.

| Run | Verdict |
|---|---|
| Whole sign-off on the working build (r24c), before its views were committed | SIGNOFF FAIL: drc (the derivative's M4.S.2 row, 100 markers, now pending), rebuilt and record, which the views and the record run settle; every other check passes, and every own check but the views' passes on the same build |
| `--record` on the same build, with the views committed (r24c) | SIGNOFF OPEN: 29 passed (rebuilt among them); open: drc; wrote the configuration's 17 rows of `runs/signoff.csv`, committed with the release |
| `make GRADE=depth12 signoff` on a clean checkout of the release commit 152ad10 (r25) | SIGNOFF OPEN: 30 passed (rebuilt and record among them); open: drc (the derivative's `tool:` row, 100 markers); every own check passes in the same run, 27 minutes; database f2b62f6c..., the working build's |
| `--release` on the same build (r25) | SIGNOFF FAIL: 30 passed; failed: drc, since a release allows no open row |
| `--record` on the same build (r25) | SIGNOFF OPEN: 29 passed; figures equal to the committed rows |
| CI on a clean checkout of 152ad10 (r25) | 62 passed, 0 failed, 20.5 minutes |
| `make GRADE=compact signoff` on a clean checkout of 152ad10 (r25) | SIGNOFF OPEN: 30 passed; open: drc (64 markers); every own check passes; release 1.7's database (0af003a6...) rebuilt |
| `make GRADE=1g4 signoff` on a clean checkout of 152ad10 (r25) | SIGNOFF OPEN: 30 passed; open: drc (236 markers); every own check passes; release 1.6's database (48bd2e02...) rebuilt |
| `make signoff` of the 1.25 GHz grade on a clean checkout of 152ad10 (r25) | SIGNOFF OPEN: 30 passed; open: drc (204 markers); every own check passes; release 1.5's database (6dec4e0a...) rebuilt |
| `make signoff` of the 1.25 GHz grade on a clean checkout of 6d3784e (r25), which holds every change of the release but the derivative's views, rows and documents | SIGNOFF OPEN: 30 passed; open: drc (204 markers); every own check passes; release 1.5's database (6dec4e0a...) rebuilt |

### Release 1.7

Commit a1fc98a, the compact derivative ([record](runs/r22_release_1_7.rst)): release
1.5's RTL, constraints and testbench at 1.25 GHz laid out afresh in a die of 191.376 x
119.610 um, 79.8% of the grades' (specification, The compact derivative), built by `make
GRADE=compact` and signed off with `signoff/mbp_slice_compact.toml`, views in
`views/compact`. The ports and pin order are the 1.25 GHz grade's, at new positions, on a
bump map of eight bumps by the same rule, with the grades' straps, which the drop
calculation showed enough. The baseline (the grades' floorplan in the new outline, to
global route) met every setup class; the closure plan, reviewed once by reading before
any detailed route (design review, C1 to C17), widened the bank channels to 13.8 um, put
the bank clock trunk in a channel and ran the banks 75 ps ahead; the first routed layout
missed the project's peak of 58.33 mW by 0.30 mW, which a placement density of 0.70 and a
50 ps slew aim for the register tree recovered (58.03 mW). The flow now also judges the
earliest and latest port register (every configuration), and `make hold-compare` holds
its hold at FF against sign-off's extraction. No RTL change, and both grades rebuild
their released databases.

| Run | Verdict |
|---|---|
| Whole sign-off on the working build (r22), before its views were committed | SIGNOFF FAIL: drc (the derivative's M4.S.2 row, 64 markers, now pending), rebuilt and record, which the views and the record run settle; every other check passes, and every own check passes on the same build |
| `make GRADE=compact signoff` on a clean checkout of 84cbf03 (r23) | SIGNOFF FAIL on record alone, for want of the new configuration's rows; every own check passes; `--record` on that build (SIGNOFF OPEN) wrote them, committed in a1fc98a |
| `make GRADE=compact signoff` on a clean checkout of a1fc98a (r23) | SIGNOFF OPEN: 30 passed (the record among them); open: drc (the derivative's `tool:` row, 64 markers); every own check passes in the same run, 35 minutes; database 0af003a6... |
| `--release` on the same build (r23) | SIGNOFF FAIL: 30 passed; failed: drc, since a release allows no open row |
| `--record` on the same build (r23) | SIGNOFF OPEN: 29 passed; figures equal to the committed rows |
| `make GRADE=1g4 signoff` on a clean checkout of a1fc98a (r23) | SIGNOFF OPEN: 30 passed; open: drc (236 markers); every own check passes; release 1.6's database (48bd2e02...) rebuilt |
| `make signoff` of the 1.25 GHz grade on a clean checkout of 84cbf03 (r23), which differs from a1fc98a only in the derivative's rows of `runs/signoff.csv` | SIGNOFF OPEN: 30 passed; open: drc (204 markers); every own check passes; release 1.5's database (6dec4e0a...) rebuilt |
| CI on a clean checkout of a1fc98a | 50 passed, 0 failed, 21.3 minutes |

### Release 1.6

Commit 7faf73c, the 1.4 GHz grade ([record](runs/r20_release_1_6.rst)): release 1.5's RTL laid out
afresh at 0.714 ns in the same outline, with the same pins, pin order, bump map and grid
(specification, The 1.4 GHz grade), built by `make GRADE=1g4` and signed off with
`signoff/mbp_slice_1g4.toml`. Event inputs get 286 ps and delta outputs 321 ps, 40% and
45% of the period as at 1.25 GHz. The baseline with the 1.25 GHz grade's settings met
setup at 0.714 ns (+72.6 ps) and every class; the closure plan, reviewed once by reading
(design review, G1 to G14), narrowed the event register's bound to the grade's port
register skew limit and raised the hold margin to 10 ps (hold at FF +5.8 to +8.7 ps).
No RTL change. The views are in `views/1g4`. The 1.25 GHz grade's layout, views and
verdict are release 1.5's, unchanged.

| Run | Verdict |
|---|---|
| Record run on the working build (r20) | SIGNOFF OPEN: 29 passed; open: drc (the grade's `tool:` row); every own check passes on the same build |
| `make GRADE=1g4 signoff` on a clean checkout of 7faf73c (r21) | SIGNOFF OPEN: 30 passed (the record among them); open: drc (the grade's `tool:` row, 236 markers); every own check passes in the same run, 40 minutes |
| `--release` on the same build (r21) | SIGNOFF FAIL: 30 passed; failed: drc, since a release allows no open row |
| `make signoff` of the 1.25 GHz grade on a clean checkout of 7faf73c (r21) | SIGNOFF OPEN: 30 passed; open: drc; every own check passes; release 1.5's database (sha256 6dec4e0a...) rebuilt |
| CI on a clean checkout of 7faf73c | 39 passed, 0 failed, 18.7 minutes |

### Release 1.5

Commit 183b8fe ([record](runs/r19_release_1_5.rst)). It adds HOLD at offset 0x034
(Interface, Registers and Holding the output): while set, no new delta starts, an offered
delta stays until taken, and the event port counts the queue's eleven places while the
output register is empty. The RTL change is made as a metal-only ECO of release 1.4's
routed layout (specification, Spare cells, HOLD in metal): 27 spare gates, one spare
flip-flop threaded into scan chain 0 and two tie-high cells, 107 pins, 66 nets routed
again below M6. A second extra testbench (`tests/mbp_hold_tb.sv`) tests HOLD and fails on
four broken copies. The change and its patch plan were reviewed once by reading before
the first ECO run (design review, H1 to H11). CI failed four steps on the release commit,
since `make place` did not bring the placed DEF and the new synthesis in the metal-only
flow; two Makefile commits after it (8392588, e70f4b3) mend that without changing the
layout, and CI on e70f4b3 passes 28 of 28 steps.

| Run | Verdict |
|---|---|
| `make signoff` (r19) | SIGNOFF OPEN: 30 passed (the record among them); open: drc (the `tool:` row); every own check passes in the same run |
| `--release` (r19) | SIGNOFF FAIL: 30 passed; failed: drc, since a release allows no open row |

Figures of release 1.5 against 1.4: setup +65.5 ps (+65.5), hold +5.9 ps at FF (+6.0),
peak on the window 58.03 mW (58.02, limit 58.32), idle 3.47 mW (3.47), drop 1.55% VSS at
1.0 times and 1.94% at 1.25 times (the same), 26,437 placed cells (the same), logic cells
22,453 (22,492), scan flip-flops 7,580 (7,579), M4.S.2 204 markers (204).

### Release 1.4

Commit 497470c ([record](runs/r18_release_1_4.rst)), with the scan flush count mended in
the commit after it. It adds 42 modules of spare cells (546 cells, every core flip-flop
within 20 um of a module, worst 19.3 um; specification, Spare cells), a spare map in the
hand-off (`views/mbp_slice_spares.csv`), `make check-spares` and `make spare-paths`; the
RTL's assertions wait for the reset (`make check-assertions`); the extra testbench checks
every bank access at the macro pins, so mutant draws 2 and 3 catch 30 of 30; and the flow
reads the constraints again once wires exist and builds a tighter register tree
(15.7 ps on release 1.3's placement against 23.6).

| Run | Verdict |
|---|---|
| `make signoff` (r18) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); every own check passed but the scan flush, which counted the spare flip-flops; mended after, and passed on the same build |
| `--release` | not run on this build |

Figures of release 1.4 against 1.3: setup +65.5 ps (+63.5), hold +6.0 ps at FF (+6.2),
peak on the window 58.02 mW (57.43, limit 58.43), idle 3.47 mW (3.08), drop 1.55% VSS at
1.0 times and 1.94% at 1.25 times (1.64%, 2.05%), 26,437 placed cells (25,918), SLVT 8.4%
(6.4%), port register skew 29.1 ps (26.5), M4.S.2 204 markers (220).

### Release 1.3

Commit 8babea0 ([record](runs/r17_release_1_3.rst)). The RTL changes after its freeze for
power (see [Power](#power)): a clock gate for each bank, write masks, reads skipped where
forwarded; the flow clocks the event register 28 ps ahead of the register tree at SS,
repairs setup with 40 ps in hand and hold with 7 ps.

| Run | Verdict |
|---|---|
| `make signoff` (r17) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); every own check passes, `check-views` and `idle-power` among them |
| `--release` (r17) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

### Release 1.2

Commit c5456f2 ([record](runs/r14_release_1_2.rst)). It changes the
hand-off only: the SPEF is sign-off's own extraction, and the models' setup, hold and
clock-to-output tables are measured on it; `make check-views` holds them to the block on
the same extraction.

| Run | Verdict |
|---|---|
| `make signoff` (r14) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); every own check passes, `check-views` among them |
| `--release` (r14) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

### Release 1.1

Commit a16e3d1 ([record](runs/r13_release_1_1.rst)). Its models'
setup and hold tables were measured on the block's own timer with the final stage's own
extraction, which the hand-off shipped: there they agree with the block within 0.01 ps,
and the writer's clock-to-output within 0.89 ps, but on sign-off's extraction the block
reads them up to 8.9 ps apart at SS.

| Run | Verdict |
|---|---|
| `make signoff` (r13) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); every own check passes, `check-views` among them |
| `--release` (r13) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

### Release 1.0

Commit 3c12cdc ([record](runs/r11_release_1_0.rst)).

| Run | Verdict |
|---|---|
| `make signoff` (r11) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); own checks pass but `check-views` |
| `--release` (r11) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

Its Liberty models took their setup and hold tables from the router's writer, which
left out `ev_valid`'s worst rising setup path (10.5 ps short at SS) and was up to
13.1 ps pessimistic at `psel` and `paddr`; the checks of release 1.1 fail those models
at 363 points.

What stays open in every release and grade, and why: rule M4.S.2 at the banks' own pins, which the
project holds to be the sign-off command's fault (its own check `make drc-pins`
passes). The hand-off goes to the top from release 1.5's patched database, and **the
block is not signed off**.

## Documents

- [Specification](doc/specification.rst): book storage, pipeline, clocks and
  resets, sizes, floorplan and power grid.
- [Interface](doc/interface.rst): ports, event and delta words, operations,
  registers and resets, complete enough to verify from.
- [Integration notes](doc/integration.rst).
- [Design review](doc/design_review.rst): the faults found in the plan and in the power
  change, their fixes and the tests that cover them.
- [Runs](runs/README.rst): every run that decided something.
- [Tools](tools/README.rst): the tools that run each step and their versions.

## Building and testing

The project needs the installed `signoff` command, the synthesis, place and
route, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD, KLayout, Verilator, ImageMagick (for `make ir-pictures`), GNU make, Tcl and
Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks, ending with a count of passed and failed steps |
| `make place` | Synthesis, and release 1.4's placed views from its own build (a fresh layout with `ECO_BASE_COMMIT=`) |
| `make gds` | Release 1.4's layout from its commit, the metal-only ECO stage and the final views, to a merged GDS |
| `make base`, `make metal_eco` | Release 1.4's routed database, held to its recorded sha256; the change of `eco/metal/` on it |
| `make check-spares`, `make eco-paths` | Spares held to the plan and the map of taken ones, with the reach of the free ones; slack of every path through a net of the change |
| `make check-hold` | The HOLD testbench on the RTL from three seeds; `-rejects` runs it on four broken copies |
| `make signoff` | The flow from a clean checkout to GDS, drop maps and hand-off, then `signoff` and the project's own checks |
| `make ir` | Static drop of both rails at 1.0 and 1.25 times the workload's power, with maps, from sign-off's power check |
| `make handoff` | One folder from one routed database: GDS, netlist, LEF, Liberty at SS, TT and FF (setup, hold and clock to output measured on the block's timer), sign-off's SPEF, SDC by mode, pin order, bump map, drop maps and a manifest |
| `make views` | Copies the small text views of the last hand-off into `views/` for committing |
| `make check-views`, `make drc-pins` | The Liberty, LEF, pin order and bump map held to the block; the M4.S.2 markers held to the bank pins |
| `make xcheck`, `make scan-flush` | Four-state reset check of the RTL, scan flush of the final netlist |
| `make check-assertions` | The sign-off testbench from 16 random two-state starts of the RTL, where no assertion may fire (review row P5) |
| `make check-clocks` | Register tree and bank branch at SS and FF: the banks' advance, each bank on a gate of its own, and each gate's enable slack |
| `make idle-power` | Sign-off's power check on the idle run, held to 10 mW |
| `make hold-buffers` | Hold buffers of the final layout by port group and by the register they feed |
| `make GRADE=1g4 ...` | Any target above for the 1.4 GHz grade: a fresh layout in `build/flow_1g4`, its constraints (`constraints/func_1g4.sdc`, `shift_1g4.sdc`), settings (`flow/grade_1g4.tcl`), sign-off configuration (`signoff/mbp_slice_1g4.toml`) and views (`views/1g4`) |
| `make GRADE=1g4 check-grade-match` | The grade's LEF against release 1.5's in size and pins, its bump map and its supply wires against the 1.25 GHz grade's; its `make signoff` builds that grade first (`make grade-ref`) |
| `make path-classes` | Worst setup and hold slack by path class, at SS and FF, on sign-off's extraction or (`PATH_STAGE=place`) on the placed layout |
| `make GRADE=compact ...` | Any target above for the compact derivative: a fresh layout in `build/flow_compact` with the 1.25 GHz constraints, its settings (`flow/compact.tcl`), sign-off configuration (`signoff/mbp_slice_compact.toml`) and views (`views/compact`); its `make signoff` builds the 1.25 GHz grade first, whose ports and pin order its `frozen` holds it to |
| `make GRADE=depth12 ...` | Any target above for the twelve-level derivative: the RTL at depth 12 (its design file, `signoff/mbp_slice_depth12.json`, sets `MBP_DEPTH`), a fresh layout in `build/flow_depth12` with the 1.25 GHz constraints, its settings (`flow/depth12.tcl`), sign-off configuration (`signoff/mbp_slice_depth12.toml`) and views (`views/depth12`); its `make signoff` builds the 1.25 GHz grade first, as the compact derivative's does |
| `make groute` | The global-route probe of the clock tree stage's database, on propagated clocks: overflow by layer, crowded places, and slack by path class, before and after the route stage's repair, before any detailed route |
| `make grid-estimate`, `make bump-currents` | The drop of the grid on the clock tree stage's layout with power mapped from the 1.25 GHz grade; each bump's current at the workload's power |
| `make hold-compare` | Hold at FF, endpoint by endpoint, on the final stage's extraction against sign-off's: the 100 worst endpoints of each, the largest and mean difference, and a verdict against a 2 ps bound |
| `make frozen-count-cases` | Sign-off's `frozen` on two small cases of release 1.4's layout, to show how it counts added cells |

Each own check has a target ending in `-rejects` that shows it failing on a bad input.
CI (`make ci`) runs the checks of the two grades and of the two derivatives, as the table
under Targets and results gives; `make signoff` and `make GRADE=1g4`, `GRADE=compact` or
`GRADE=depth12 signoff` each run one layout's whole sign-off.
`build/` may be a link to a folder elsewhere. Every stage saves its database and is
redone only when the content of its inputs changes.
