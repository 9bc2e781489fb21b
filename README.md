# Goldsinny-MBP

`mbp_slice` is the market-by-price delta generator of one publish slice of an
exchange matching-engine chip. It holds the 14 best price levels of both sides
of 128 instruments, one level in each of 14 banks of `fakeram_256x64`, takes one
order event every two cycles from the matching core on a 128-bit valid/ready
port and sends up to two book deltas for each event to the feed publisher on a
160-bit port, one every cycle at full rate: 200 Gb/s at 1.25 GHz. It is one
flat ASAP7 block, with APB registers on a 100 MHz clock of their own.

<img src="doc/layout.png" alt="Placed cells of mbp_slice by unit, with the banks numbered by level" width="560">

Placed cells by unit and the 14 banks numbered by level, from the layout of commit
2502012 (`make picture`).

The block is **not signed off**. Release 1.2 is commit c5456f2 (tag `release-1.2`):
the same routed database as releases 1.0 (commit 3c12cdc) and 1.1 (commit a16e3d1),
handed off with sign-off's own extraction as its SPEF and with Liberty models whose
setup, hold and clock-to-output tables are measured on the block's own timer with that
extraction. Its whole sign-off run, r14, passes every check but one: `drc` fails rule
M4.S.2 at the banks' own pins, which the project takes as a fault of the sign-off
command and lists with its reason under [Open items](#open-items); so the verdict is
SIGNOFF OPEN, and the release run is SIGNOFF FAIL (see [Releases](#releases)).

## Targets and results

Figures are from the whole sign-off run r14 ([record](runs/r14_release_1_2.rst)),
`make signoff` on a clean checkout of commit c5456f2, except where a row names another
source. The layout is that of runs r06, r08, r10, r11 and r13 (the same `final.def`),
and every sign-off figure equals theirs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +44.0 ps | sign-off r14, c5456f2, `func` at SS |
| Flat timing across levels | every path, across levels | one level, so the block's own timing is the flat timing | sign-off r14, c5456f2 |
| Hold | SS and FF | +4.1 ps (FF), +18.8 ps (SS) | sign-off r14, c5456f2 |
| Scan shift | 100 MHz | setup +623 ps, hold +4.1 ps | sign-off r14, c5456f2, `shift` |
| Egress | at least 200 Gb/s | 200.00 Gb/s | sign-off r14, c5456f2, testbench workload run |
| Event to first delta | at most 9 cycles | 7 cycles | sign-off r14, c5456f2, every run without back-pressure |
| Cells | at most 45,000 | 22,250 logic cells, 25,555 placed | sign-off r14, c5456f2 |
| SLVT share | at most 35% of cells | 5.7% of the final netlist | `make check-slvt`, r14, c5456f2 |
| Outline | rectangle 1.6:1, 52% at the start, die 28,690 to 28,700 um2 | 214.272 x 133.920 um (28,695 um2), 1.6000:1, 51.7% | sign-off r14 and `make check-outline`, c5456f2 |
| Port register skew | ASAP7: 5% or 30 ps | 9.7 ps | sign-off r14, c5456f2 |
| Clock | tree built, slew at most 60 ps | 229 ps insertion at SS, 20.7 ps skew, 32.3 ps slew | sign-off r14, c5456f2 |
| Bank clock advance | 60 to 80 ps ahead of the registers at SS | 68.3 to 73.0 ps | `make check-clocks`, r14, c5456f2 |
| Static drop, sign-off | 2.4% at the workload's power | 1.80% (VSS), 1.33% (VDD) at 63.1 mW | sign-off r14, c5456f2 |
| Static drop, own analysis | 3% at 1.25 times the workload's power | 2.26% (VSS), 1.66% (VDD) at 78.8 mW | `make ir`, r14, c5456f2 |
| Routing | M1 to M7 signals, no marker | 0 router violations | sign-off r14, c5456f2 |
| DRC | no class beyond a stock block's | **M4.S.2 at bank pins (204 in 62 windows)**, the command's fault, open | sign-off r14 and `make drc-pins`, c5456f2; r09 on the same layout (commit 2502012) |
| LVS | clean | pass | sign-off r14, c5456f2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | sign-off r14, c5456f2 |
| Equivalence | placed and final netlist equal to the RTL | equivalent | sign-off r14 (equiv, rtl), c5456f2; `make equiv` in CI |
| Hand-off views | committed views equal to the rebuilt ones | 6 of 6 equal | sign-off r14 (rebuilt), c5456f2 |
| Liberty model against the block | own check, 2 ps, on sign-off's extraction: every setup and hold table at its four corners, every clock-to-output table at both ends of its clock transition | within 0.01 ps at SS, TT and FF on 2,112 setup and hold and 2,496 clock-to-output points a corner | `make check-views`, r14, c5456f2 |

## Open items

- **drc, M4.S.2** (pending row, reason `tool:`): the bank's LEF draws every fourth
  signal pin 24 nm from the end of one of the bank's own M4 supply strips, against the
  rule's 40 nm, and the deck counts that gap once a wire connects the pin. Router wires
  end on the pin's inner edge and nothing passes it. The project's own check,
  `make drc-pins`, stands in: every M4.S.2 marker must lie at such a pin, and in every
  run so far every one has. The deck is sampled: seven more seeds
  ([run r09](runs/r09_drc_windows.rst)) checked 140 of the 308 windows and found no
  other rule; the other 168 windows, mostly over the banks and in the east quarter, are
  not checked by sign-off. The flow's own deck ran on M2 to M9 and V3 to V9 over the
  whole die ([run r12](runs/r12_drc_whole_die.rst)) and found no rule that the sampled
  windows lack; it does not see the banks' M4, and its front-end, M1, V1 and V2
  sections did not finish.
- **Liberty models**: the setup, hold and clock-to-output tables are measured with the
  timer that `make check-views` then holds them to, OpenROAD's on sign-off's own
  extraction; the output transition tables and the clock pins' insertion-delay,
  pulse-width and period arcs stay as the router's writer gives them and are not
  compared. The models carry the resets' maximum-delay bounds as setup against the clock
  at the block's pin, which the bounds do not count, so the integration notes ask the top
  to keep its own bound on both reset wires. The flow's ECO and final stages extract with
  a command of the router's own, which OpenROAD lacks (Tools of the flow, section Tool
  settings).
- **Weaknesses**: hold at FF is thin (+4.1 ps) on register pairs behind two clock gates,
  so a top that times the block flat must check it again; 320 of 578 hold buffers sit
  on `ev_data` inputs, whose port registers are clocked at the late end of the tree ([run r06](runs/r06_placement_repair.rst)). Spreading the
  bank columns over the die was tried and rejected
  ([run r07](runs/r07_bank_columns_spread.rst)), so the east quarter still holds little
  logic. The idle power is an estimate without activity.

The RTL is frozen at commit cf1b106, with the outline fixed at a die of
214.272 x 133.920 um and a core of 209.952 x 129.600 um (specification, section
RTL freeze).

## Releases

Each release is one commit, built by `make signoff` on a clean checkout with an empty
home folder, which rebuilds every result, writes the hand-off (`build/flow/handoff`,
manifest naming the commit) and runs the sign-off command and the project's own checks;
then `signoff run signoff/mbp_slice.toml --release` runs on that build. All three
releases hand off the same routed database (`9_final.odb`, sha256 2e165c61...).

### Release 1.2

Commit c5456f2, tag `release-1.2` ([record](runs/r14_release_1_2.rst)). It changes the
hand-off only: the SPEF is sign-off's own extraction, and the models' setup, hold and
clock-to-output tables are measured on it; `make check-views` holds them to the block on
the same extraction.

| Run | Verdict |
|---|---|
| `make signoff` (r14) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); every own check passes, `check-views` among them |
| `--release` (r14) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

### Release 1.1

Commit a16e3d1, tag `release-1.1` ([record](runs/r13_release_1_1.rst)). Its models'
setup and hold tables were measured on the block's own timer with the final stage's own
extraction, which the hand-off shipped: there they agree with the block within 0.01 ps,
and the writer's clock-to-output within 0.89 ps, but on sign-off's extraction the block
reads them up to 8.9 ps apart at SS.

| Run | Verdict |
|---|---|
| `make signoff` (r13) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); every own check passes, `check-views` among them |
| `--release` (r13) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

### Release 1.0

Commit 3c12cdc, tag `release-1.0` ([record](runs/r11_release_1_0.rst)).

| Run | Verdict |
|---|---|
| `make signoff` (r11) | SIGNOFF OPEN: 29 passed; open: drc (the `tool:` row); own checks pass but `check-views` |
| `--release` (r11) | SIGNOFF FAIL: 29 passed; failed: drc, since a release allows no open row |

Its Liberty models took their setup and hold tables from the router's writer, which
left out `ev_valid`'s worst rising setup path (10.5 ps short at SS) and was up to
13.1 ps pessimistic at `psel` and `paddr`; the checks of release 1.1 fail those models
at 363 points.

What stays open in all three, and why: rule M4.S.2 at the banks' own pins, which the
project holds to be the sign-off command's fault (its own check `make drc-pins`
passes). The hand-off goes to the top from this routed database, and **the block is
not signed off**.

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
OpenROAD, KLayout, Verilator, ImageMagick (for `make ir-pictures`), GNU make, Tcl and
Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: CI's checks, ending with a count of passed and failed steps |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make gds` | The whole flow to a merged GDS |
| `make signoff` | The flow from a clean checkout to GDS, drop maps and hand-off, then `signoff` and the project's own checks |
| `make ir` | Static drop of both rails at 1.0 and 1.25 times the workload's power, with maps, from sign-off's power check |
| `make handoff` | One folder from one routed database: GDS, netlist, LEF, Liberty at SS, TT and FF (setup, hold and clock to output measured on the block's timer), sign-off's SPEF, SDC by mode, pin order, bump map, drop maps and a manifest |
| `make views` | Copies the small text views of the last hand-off into `views/` for committing |
| `make check-views`, `make drc-pins` | The Liberty, LEF, pin order and bump map held to the block; the M4.S.2 markers held to the bank pins |
| `make xcheck`, `make scan-flush` | Four-state reset check of the RTL, scan flush of the final netlist |

Each own check has a target ending in `-rejects` that shows it failing on a bad input.
`build/` may be a link to a folder elsewhere. Every stage saves its database and is
redone only when the content of its inputs changes.
