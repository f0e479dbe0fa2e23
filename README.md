# Rolleston-TGEN

Rolleston-TGEN is the readout-tone synthesizer macro `tgen` on IHP SG13G2. It
advances up to 64 tones, places each one in the nearest of 256 bins, runs a
256-point inverse FFT in two butterfly lanes and windows and overlap-adds the
result, giving 128 complex samples to the DAC interface every 680 cycles of
clk_core (133.3 MHz). Seven 64x64 SRAMs hold the tone context, the two IFFT
buffer sets and the overlap tail. The macro is implemented flat as one level,
so its flat timing is the level's own timing.

![Placed tgen](runs/tgen_place.png)

## Status

The macro is not signed off. The full-size design with MULTS = 3 is placed on
its designed floorplan and meets 7.5 ns at the slow corner before the clock
tree, and after the clock trees it meets setup and hold at both corners (run
r07). On the earlier MULTS = 4 design global routing did not converge (run
r06): the SRAM
stack walls off the logic bands, and nets between bands find no detour. Routing,
GDS and a full `signoff run` are therefore open (see signoff/pending,
runs/r06_cts_grt.rst and runs/r08_band_regions.rst, where placement regions
per band did not converge either). The targets against what was measured are listed below,
each with the run and commit that measured it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core period, slow corner with OCV, placed | 7.5 ns, WNS >= 0 | WNS +0.193 ns, TNS 0 | r05, 649fcf7 |
| Frame interval, sustained run | at most 680 cycles | 680 cycles | bench workload, 649fcf7 |
| Bit-exact output against the model | every run | 12 of 12 runs pass, 30% stalls included | signoff bench, 649fcf7 |
| Coverage (lines, branches) | 90%, 90% | 95.6%, 91.4% | signoff coverage, 649fcf7 |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | signoff mutants, 649fcf7 |
| Cells | about 32,000 (limit 96,000) | 49,957 logic cells | signoff size, r05 |
| Outline | 1.4:1 | 1667.04 x 1190.70 um (1.400) | r05, 649fcf7 |
| Starting utilization | 54% | 53.7% | r05, 649fcf7 |
| Keep-out, north-east | side H/5 | 238.14 um, no cell, no Metal1-5 shape | r05, 649fcf7 |
| Scan | 8 balanced chains | 8 chains of 426 and 427 flip-flops | r05, 649fcf7 |
| Setup after the clock tree, slow corner | WNS >= 0 | +0.022 ns, TNS 0 | r07, 3cade6b |
| Hold after the clock tree, both corners | >= 0 | +0.046 ns slow, +0.031 ns fast | r07, 3cade6b |
| Insertion delay match, clk_cfg minus clk_core | matched | +0.155 ns slow, -0.084 ns fast | r07, 3cade6b |
| SRAM clock ahead of its capture registers | lead >= 0 | 0.101 to 0.182 ns slow, 0.014 to 0.085 ns fast | r07, 3cade6b |
| Global routing overflow | 0 | 3,828, not converging | r06 run F, f4c68eb |
| Routing, DRC, LVS, IR drop (3%) | clean, 3% | not run | |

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
| `make signoff` | full rebuild to GDS and every sign-off check |
| `make cases` | regenerates tests/cases from the reference model |

build/ is a link to a folder under /var/cache, made by hand and not committed.
