# Goldsinny-MBP

`mbp_slice` is the market-by-price delta generator of one publish slice of an
exchange matching-engine chip. It holds the 14 best price levels of both sides
of 128 instruments, one level in each of 14 banks of `fakeram_256x64`, takes one
order event every two cycles from the matching core on a 128-bit valid/ready
port and sends up to two book deltas for each event to the feed publisher on a
160-bit port, one every cycle at full rate: 200 Gb/s at 1.25 GHz. It is one
flat ASAP7 block, with APB registers on a 100 MHz clock of their own.

<img src="doc/layout.png" alt="Routed layout of mbp_slice" width="480">

The block is **not signed off**: the last whole sign-off run ends in
SIGNOFF OPEN, with the two items listed under [Open items](#open-items).

## Targets and results

Figures are from the whole sign-off run r05 ([record](runs/r05_signoff.rst))
on the layout of run r03, built from commit 7ad153a, except
where a row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.25 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +34.1 ps | sign-off r05, `func` at SS |
| Flat timing across levels | every path, across levels | one level, so the block's own timing is the flat timing | sign-off r05 |
| Hold | SS and FF | +3.4 ps (FF), +21.0 ps (SS) | sign-off r05 |
| Scan shift | 100 MHz | setup +626 ps, hold +3.4 ps | sign-off r05, `shift` |
| Egress | at least 200 Gb/s | 200.00 Gb/s | testbench workload run |
| Event to first delta | at most 9 cycles | 7 cycles | every testbench run without back-pressure |
| Cells | at most 45,000 | 25,377 placed (22,308 synthesized) | sign-off r05 |
| SLVT share | at most 35% of cells | 6.7% of the final netlist | `make check-slvt` |
| Outline | rectangle 1.6:1, 52% at the start, die 28,690 to 28,700 um2 | 214.272 x 133.920 um (28,695 um2), 1.6000:1, 51.7% | `make check-outline` |
| Port register skew | ASAP7: 5% or 30 ps | 7.4 ps | sign-off r05 |
| Clock | tree built, slew at most 60 ps | 232 ps insertion at SS, 21.6 ps skew | sign-off r05 |
| Bank clock advance | 60 to 80 ps ahead of the registers | 66.6 to 76.0 ps | flow stage check, run r02 |
| Static drop, own analysis | 3% at 1.25 times the 76 mW peak estimate | 2.05% (VSS), 1.44% (VDD) | `make ir`, power grid stage |
| Static drop, sign-off | 2.4% at the workload's power | **2.72% (VSS)**, 2.07% (VDD), open | sign-off r05 |
| Routing | M1 to M7 signals, no marker | 0 router violations | sign-off r05 |
| DRC | no class beyond a stock block's | **204 M4.S.2 markers**, open | sign-off r05 |
| LVS | clean | pass | sign-off r05 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 18 of 20 | sign-off r05 |
| Equivalence | placed and final netlist equal to the RTL | equivalent | sign-off r05 (equiv, rtl), `make equiv` |

## Open items

The last whole sign-off (run r05) ends in SIGNOFF OPEN. Its two failing
checks stand in `signoff/pending` with their figures:

- **ir**: 2.72% of static drop on VSS at the workload's power, against 2.4%.
  Sign-off counts each bank twice, the kit's Liberty power of 3.5 mW plus the
  specification's 3 mW estimate, so the banks draw 91.3 mW of the 105.1 mW. The
  project's own analysis at 1.25 times the 76 mW peak estimate reads 2.05%.
- **drc**: 204 markers of M4.S.2 in the 62 windows the deck checked, where router
  wires end on bank signal pins that the bank's own LEF draws 24 nm from an M4
  supply strip. The router's checker finds no fault there.

The RTL is frozen at commit cf1b106, with the outline fixed at a die of
214.272 x 133.920 um and a core of 209.952 x 129.600 um (specification, section
RTL freeze). The IR maps are written by `make ir` beside the flow's build and
are not yet copied into the hand-off folder. The
east quarter of the die holds little logic, since the placer packs the
datapath under the banks.

## Documents

- [Specification](doc/specification.rst): book storage, pipeline, clocks and
  resets, sizes, floorplan and power grid.
- [Interface](doc/interface.rst): ports, event and delta words, operations,
  registers and resets, complete enough to verify from.
- [Integration notes](doc/integration.rst).
- [Design review](doc/design_review.rst): the faults found in the plan, their
  fixes and the tests that cover them.
- [Runs](runs/README.rst): every run that decided something.
- [Tools](tools/README.rst): the tools that run each step and their versions.

## Building and testing

The project needs the installed `signoff` command, the synthesis, place and
route, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD, KLayout, Verilator, GNU make, Tcl and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks, ending with a count of passed and failed steps |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make gds` | The whole flow to a merged GDS |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF, SDC, pin order and bump map |
| `make ir` | Static drop of both rails at 1.0 and 1.25 times the peak power, with maps |
| `make xcheck`, `make scan-flush` | Four-state reset check of the RTL, scan flush of the final netlist |

`build/` may be a link to a folder elsewhere. Every stage saves its database and
is redone only when the content of its inputs changes.
