# Rolleston-TGEN

Rolleston-TGEN is the readout-tone synthesizer macro `tgen` on IHP SG13G2. It
advances up to 64 tones, places each one in the nearest of 256 bins, runs a
256-point inverse FFT in two butterfly lanes and windows and overlap-adds the
result, giving 128 complex samples to the DAC interface every 680 cycles of
clk_core (133.3 MHz). Seven 64x64 SRAMs hold the tone context, the two IFFT
buffer sets and the overlap tail. The macro is implemented flat as one level,
so its flat timing is the level's own timing.

![Routed tgen, run r13](runs/tgen_final.png)

## Status

The macro is not signed off. The full-size design (MULTS = 3) is routed to
GDS on its designed floorplan: six SRAM strips stand upright along the north
edge with the lane and tone columns between them, and the tail memory lies
along the south edge. The table below comes from run r13, one `make signoff`
from a clean checkout of commit 1cdedc0, which rebuilt everything to GDS and
ran every sign-off check in both modes at every corner, then the project's
own checks. Its verdict was SIGNOFF FAIL: one setup endpoint 2 ps short, one
hold endpoint 27 ps short, two SRAM input slews and one SRAM output load over
their limits, the RTL comparison open and no recorded figures yet. Every
other failed check failed only on a pending row that the clone still held
(runs/r13_signoff_fixes.rst). The open items are in signoff/pending. The RTL
is frozen at commit 649fcf7, with the outline below.

| Target | Specification | Measured in r13 | Source |
|---|---|---|---|
| clk_core period, slow corner with OCV | 7.5 ns, setup WNS >= 0 | -0.002 ns, 1 endpoint | signoff slack |
| Hold, both modes, every corner | >= 0 | -0.027 ns at the fast corner, 1 endpoint | signoff slack |
| Frame interval, sustained run | at most 680 cycles | 680 cycles | signoff bench |
| Bit-exact output against the model | every run | 12 of 12 runs, RTL and final netlist | signoff bench, gatesim |
| Coverage (lines, branches) | 90%, 90% | 95.6%, 91.4% | signoff coverage |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | signoff mutants |
| Cells | about 32,000 (limit 96,000) | 49,957 logic cells, 66,703 placed | signoff size, placement |
| Outline | 1.4:1, fixed at RTL freeze | 1667.04 x 1190.70 um, 1,984,944.5 um2 | signoff goals |
| Starting utilization | 54% | 54.2% | floorplan script |
| Keep-out, north-east | side H/5 | 238.14 um, no cell, no Metal1-5 shape | floorplan and scan target script |
| Scan | 8 balanced chains | 8 chains of 426 and 427 flip-flops, shifted intact | scan shift simulation |
| Insertion delay, clk_cfg minus clk_core | matched | +0.168 ns slow, +0.002 ns fast | clock report |
| SRAM clock ahead of its capture registers | lead >= 0 | +0.125 to +0.290 ns slow, +0.030 to +0.082 ns fast | clock report |
| Routing | no violation | 0 router violations, 0 antenna violations | signoff routing, antenna |
| DRC, LVS | clean | 0 violations, LVS clean (SRAM as black box) | signoff drc, lvs |
| Static IR drop | at most 3% | 0.14% (1.63 mV) | signoff ir |
| Power, workload | reported | 57.0 mW | signoff power |
| Electrical limits | none over | 2 SRAM input slews, 1 SRAM output load | signoff electrical |
| RTL against the final netlist | proved or matched | 379 registers differ over random cycles, cause open | signoff rtl |

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | specification: function, number formats, frame schedule, IFFT layout, registers, resets, floorplan and clocking |
| doc/interface.rst | behaviour at the ports and registers, with the outcome wherever requests meet |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | testbench, case files, runs and mutants |
| doc/integration.rst | what the chip must provide |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine image: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off. `make deps` installs pytest from PyPI.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan and scan target check and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make cts`, `make route`, `make final` | the later flow stages, each redone when the content of its inputs changed |
| `make signoff` | full rebuild to GDS and every sign-off check |
| `make cases` | regenerates tests/cases from the reference model |

build/ is a link to a folder under /var/cache, made by hand and not committed.
