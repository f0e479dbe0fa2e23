# Rolleston-TGEN

Rolleston-TGEN is the readout-tone synthesizer macro `tgen` on IHP SG13G2. It
advances up to 64 tones, places each one in the nearest of 256 bins, runs a
256-point inverse FFT in two butterfly lanes and windows and overlap-adds the
result, giving 128 complex samples to the DAC interface every 680 cycles of
clk_core (133.3 MHz). Seven 64x64 SRAMs hold the tone context, the two IFFT
buffer sets and the overlap tail. The macro is implemented flat as one level,
so its flat timing is the level's own timing.

![Placed tgen](runs/tgen_place.png)

STATUS_TABLE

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
