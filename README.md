# Pointer-AGC

Pointer-AGC is the blocker-aware AGC and scan-gain controller of a scanning
receiver's baseband. It takes the converter's 12-bit complex samples at
122.88 MHz and, for each scan dwell, measures wideband power, narrowband
channel power, a magnitude histogram and an averaged 512-point spectrum. At the
end of each dwell it sets the next analog gain code and up to four notch
frequencies, and queues a dwell report. Clipping steps the gain down 5 cycles
after the sample, and all measurement freezes while the analog gain settles.
It is hardened as one flat IHP SG13G2 block, `pointer_agc`, with six two-port
SRAM macros.

![Routed pointer_agc, 1,962 x 1,240 um](runs/routed.png)

**Sign-off status:** the `signoff` command gives `SIGNOFF PASS pointer_agc: 29
passed` on the layout of run `clean_signoff_3`. One target of the specification,
which the command does not judge, is still missed: the own clock report reads
0.815 ns of `clk_smp` skew against 0.6 ns (sign-off's own skew figure is
0.774 ns). It stands in `signoff/pending`, and the block is not finished until it
is met.

## Targets and results

The layout figures come from run `clean_signoff_3` (`runs/15_clean_signoff_final.rst`):
`make signoff` in a fresh clone of commit `bc2ff67` (its pending list from `358418b`), with the stage databases of run
`clean_signoff_2` (commit `916224a`, from the clock tree on) reused up to the routed
repair. The stages before the clock tree are those of run `clean_signoff_1`, which
built everything from an empty `build/` (`runs/14_clean_signoff.rst`). The RTL is that
of commit `da41da8`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample clock, setup, slow corner, 5% OCV | 8.138 ns | +0.407 ns (worst of both modes and all corners) | sign-off `slack` |
| Hold, every corner and mode | 0 | +0.066 ns | sign-off `slack` |
| `clk_smp` insertion delay | 2.7 ns | 2.646 ns (own report); sign-off mean arrival 1.953 ns | `flow/clock_report.tcl`, sign-off `clocks` |
| `clk_smp` skew | 0.6 ns | **0.815 ns, missed** (own report); sign-off 0.774 ns | same |
| Clock-pin slew, typical | 150 ps | 37.5 ps | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty, 8 | no miss | sign-off `electrical` |
| Static IR drop | 3% per rail | 0.14% | sign-off `ir` |
| DRC, LVS, router | no marker | 0, clean, 0 | sign-off `drc`, `lvs`, `routing` |
| Antenna | no violation | 0 nets | sign-off `antenna` |
| Cells | about 33,000 | 34,375 logic cells, `CHANNELS` = 1 | sign-off `size`, `synth_counts.rst` |
| FFT frame and bin-power update | 2,900 cycles | 2,617 | bench workload |
| Fast attack, port to port | 6 cycles | 5 | bench workload |
| Sine and cosine SFDR | 72 dBc | 74.07 dBc, worst of 28 words | `sine_sfdr.txt` |
| Starting utilization | 54% | 53.87% (59% routed) | `doc/floorplan.rst` |
| Aspect ratio, long side east-west | 1.6:1 | 1,943 x 1,217 um core | `doc/floorplan.rst` |
| Freeze enable and sample bus, per unit | met | worst +1.45 ns setup (channel), +0.14 ns hold (fast) | own `freeze_report`, run `clean_signoff_3` |
| 512x32 and 256x32 read paths | met | 512x32 +0.61 ns, 256x32 +1.49 ns at least | own `sram_path_report`, run `clean_signoff_3` |
| Power, workload | | 58.9 mW | sign-off `power` |

## Status

Closed:
- Specification, interface, integration notes, review table and reference
  model.
- RTL of every unit at full size, with `CHANNELS` = 1, the count nearest
  33,000 cells. RTL freeze from commit `da41da8`; no RTL change since.
- Testbench: twelve runs matching the model bit for bit and the gain strobes
  cycle for cycle. 99.4% of lines and 97.4% of branches, 29 of 30 mutants and
  18 of 20 control mutants caught.
- Flow from RTL to GDS under `make`, each stage rerun when its inputs' content
  changes: synthesis, scan, floorplan, grid, placement, scan stitching, clock
  tree, repair after the tree, global routing with repair, detailed routing,
  routed repair at sign-off's RC scale (capacitance 1.12 slow, 0.88 fast), a
  routed ECO stage for open and overloaded nets, fill, GDS.
- `make signoff` from a fresh clone with an empty `build/` (run
  `clean_signoff_1`), then twice more with fixes, the last the run of record.
  In run `clean_signoff_3` every check of the sign-off command that applies
  passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power, ir,
  drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions and goals. `runs/signoff.csv` is that run's `--record` output.
- Own checks in `make signoff`: four-state reset check, scan shift through all
  eight chains, freeze and sample-bus slack per unit, SRAM read paths, open
  nets in the final SPEF and the floorplan pass in run `clean_signoff_3`; the
  clock report passes insertion delay and fails skew (Open). Each check was
  seen to fail on a bad input (the open-net check on the SPEF of run
  `clean_signoff_2`).
- CI (`.ci/run`), 10.5 minutes from a fresh clone with an empty HOME.

Open:
- `clk_smp` skew in the own clock report: 0.815 ns against 0.6 ns (insertion
  2.646 ns, within 2.7). It counts late arrivals with the 5% derate at the slow
  corner, over every sink and the 12 macro clock pins. The buffers that the
  tree script adds for sinks over 150 um from their leaf buffer hang on the
  parent nets; they cured the 374 ps clock-pin slew of the first run, but make
  some gated subtrees early (`u_decision.u_search` from 1.831 ns) and others
  late (`u_wideband.clip_level` at 2.646 ns). Driving them from the leaf net
  instead gave 0.532 ns against 0.628 ns at the tree's estimate (run
  `cts_far_on_leaf`, not routed). Routing adds about 0.2 ns to the estimate's
  spread. Attempts so far: tree without the far-sink buffers (slew miss), with
  them on the parent nets, without and with the double-width clock rule.
- The plan's scripted clock trunk was not built; the tree is the tree
  builder's, shaped by script (`doc/spec.rst`, Clock).
- The routed repair takes the clock rule off the nets between clock buffers
  before it routes again, because the router's repair pass reworks nets on the
  rule and left them open (runs 12, 13, `clean_signoff_2`); the ECO stage then
  finds and reroutes any net left open. Runs `clean_signoff_2` and `_3` reused
  the stage databases of the run before them; only `clean_signoff_1` built
  from an empty `build/`.
- `flow/route_repair.tcl` holds its own copy of the buffering procedure of
  `flow/buffer_loaded_nets.tcl`, which built the database of record; it moves
  there when that stage next changes.
- Three surviving mutants, each with its reason in `doc/verification.rst`.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off tool. `.ci/run` installs what is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, and the early sign-off |
| `make bench` | every testbench run in Verilator |
| `make xcheck` | the four-state reset check in Icarus (`make xcheck-fault` shows it failing) |
| `make model`, `make cases` | sine tables and their SFDR check; the testbench cases |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement |
| `make gds` | scan stitching, clock tree, routing, routed repair, routed ECO, fill and GDS |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | the GDS, the own checks and the full sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`build/` holds every output and is not committed. Set `THREADS` to pin the
thread count (default 8); runs repeat exactly only at a fixed count.

## Documents

- `doc/spec.rst`: the specification and plan
- `doc/interface.rst`: ports, registers, report words, where requests meet
- `doc/floorplan.rst`: core size, macro rows, pins and grid, derived
- `doc/integration.rst`: views and what the block expects of the chip
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the testbench runs
- `doc/model.rst`: the reference model
- `runs/`: run table (`runs.csv`), run records and layout pictures
