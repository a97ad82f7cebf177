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

![Routed pointer_agc of release 1.0, 1,962 x 1,240 um](runs/routed.png)

**Sign-off status:** release 1.0 is signed off. One `make signoff` in a fresh
clone of commit `906b71a` with an empty `build/` gave `SIGNOFF PASS pointer_agc:
30 passed` with every own check passing (run `release_1_0`,
`runs/17_release.rst`), and the release bars (`signoff run --release`) on the
same build gave `SIGNOFF PASS pointer_agc: 31 passed`. Every figure below is
from that release.

Release 1.1 is in preparation and is not signed off. The tree holds its flow:
clock nets held fixed after detailed routing, shift-mode timing models, a
two-sided view check, freeze coverage to the registers behind the clock gates,
and the mutant proofs among the own checks. No clean `make signoff` of this
flow has run yet (see Open).

## Targets and results

The sign-off, bench and own-report figures below come from run `release_1_0`
(`runs/17_release.rst`): one `make signoff THREADS=8 SIGNOFF_ARGS=--record` in
a fresh clone of commit `906b71a` with an empty `build/`, every stage built in
that run. The sine SFDR comes from `make model` (`runs/sine_sfdr.txt`), and the
starting utilization and the outline from `doc/floorplan.rst`, which the
floorplan script computes on every run. The RTL is that of commit `da41da8`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample clock, setup, slow corner, 5% OCV | 8.138 ns | +0.311 ns (worst of both modes and all corners) | sign-off `slack` |
| Hold, every corner and mode | 0 | +0.061 ns (fast corner) | sign-off `slack` |
| `clk_smp` insertion delay, slow corner | 2.7 ns | 2.214 ns (own report); sign-off mean arrival 1.981 ns | `flow/clock_report.tcl`, sign-off `clocks` |
| `clk_smp` skew, slow corner | 0.6 ns | 0.448 ns (own report, every register and the 12 macro clock pins) | `flow/clock_report.tcl` |
| Clock-pin slew, typical | 150 ps | 54.5 ps | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty, 8 | no miss | sign-off `electrical` |
| Static IR drop | 3% per rail | 0.087% VDD, 0.098% VSS | sign-off `ir` |
| DRC, LVS, router | no marker | 0 markers, clean, 0 | sign-off `drc`, `lvs`, `routing` |
| Antenna | no violation | 0 nets | sign-off `antenna` |
| Die area (goal) | 2,440,000 um2 | 2,432,864 um2 | sign-off `goals` |
| Cells | about 33,000 | 34,375 logic cells, `CHANNELS` = 1 | sign-off `size`, `runs/synth_counts.rst` |
| FFT frame and bin-power update | 2,900 cycles | 2,617 | bench `workload` |
| Fast attack, port to port | 6 cycles | 5 | bench `workload` |
| Random gain steps inside dwells, bit for bit | model | all twelve runs pass | bench `gain_steps+write_at_start` and the other runs |
| Sine and cosine SFDR | 72 dBc | 74.07 dBc, worst of 28 words | `runs/sine_sfdr.txt` |
| Starting utilization | 54% | 53.87% (59.4% routed) | `doc/floorplan.rst` |
| Aspect ratio, long side east-west | 1.6:1 | 1,943 x 1,217 um core | `doc/floorplan.rst` |
| Freeze enable and sample bus, per unit | met | worst setup +1.44 ns (dwell counter), worst hold +0.12 ns (fast, dwell counter); 107 reached registers, none missing | own `freeze_report` |
| 512x32 and 256x32 read paths | met | 512x32 +0.74 ns, 256x32 +2.02 ns at least (slow setup) | own `sram_path_report` |
| Hand-off views equal to the rebuild | equal | 6 of 6 equal | sign-off `rebuilt` |
| Power, workload, typical | | 60.6 mW (clock tree 22.5 mW) | sign-off `power` |

## Status

Closed:
- Specification, interface, integration notes, review table and reference
  model.
- RTL of every unit at full size, with `CHANNELS` = 1, the count nearest
  33,000 cells. RTL freeze from commit `da41da8`; no RTL change since.
- Testbench: twelve runs matching the model bit for bit and the gain strobes
  cycle for cycle, among them register writes landed in, before and after a
  start step (`write_at_start`) and `STATUS` reads landed at the BIST
  hand-off. 99.4% of lines and 97.4% of branches covered. In
  the release run 29 of 30 mutants and 19 of 20 control mutants were caught.
  The two survivors change no port, which `make mutant-proofs` proves
  (`doc/verification.rst`, Mutants). The proofs run among the own checks of
  `make signoff` and fail it when a proof fails or is not decided.
- Flow from RTL to GDS under `make`, each stage rerun when its inputs' content
  changes: synthesis, scan, floorplan, grid, placement, scan stitching, clock
  tree, repair after the tree, global routing with repair, detailed routing,
  routed repair at sign-off's RC scale, a routed ECO stage for open and
  overloaded nets, fill, GDS and hand-off views.
- Clock structure designed from the floorplan (`doc/spec.rst`, Clock;
  `doc/floorplan.rst`, Clock tree): clock gates cloned by register cluster, a
  trunk from the pin, an upper tree built level by level to taps and gates,
  and delay buffers that balance each tap and gate, with the rule of each
  class of clock net derived in `doc/floorplan.rst` (Clock net rule).
- Hand-off views (`make views`): GDS, LEF, Liberty of the functional and the
  shift mode at three corners, each written in a session of its own, netlist,
  SPEF at both extraction corners and the hand-off SDC. The view check
  (`flow/check_views.py`) holds the scan and reset arcs of the shift models to
  their chain's clock and compares every budgeted arc with the port's own
  timing within 0.05 ns (inputs) and 0.08 ns (outputs), and was seen failing
  on arcs moved by 0.2 ns (`runs/18_shift_views.rst`).
- Freeze report (`flow/freeze_report.tcl`): walks each frozen clock gate to
  its registers and checks every register of the specification's freeze table
  (`runs/19_freeze_coverage.rst`).
- Own checks in `make signoff`, each seen to fail once on a bad input:
  four-state reset check, scan shift through all eight chains, clock report,
  freeze coverage and slack per unit, SRAM read paths, clock wiring, mutant
  proofs, open nets in the final SPEF, the floorplan, and the view check.
- CI (`.ci/run`) from a fresh clone with an empty HOME: passed on commit
  `d9e3ece` in 514 s (the commits after it change only documents).

Open:
- Clock nets held after detailed routing (`doc/floorplan.rst`, Clock routing;
  `runs/20_clock_routing.rst`): the routed repair and the ECO stage lock every
  clock cell, keep repair off the tree and the registers' sizes, and route
  around the clock nets held as fixed shapes with their rule's spacing. The
  rule is no longer taken off. `make clock-wiring` compares every clock net's
  wire, pins and rule stage by stage and measures the rule's widths and
  spacing. It is one of the own checks and was seen failing on the databases
  of run `release_1_0`. In run `clock_held` it failed too: the routed
  repair's antenna repair put diodes on three clock nets and left eleven open.
  No rule changed, every rule net kept its width and spacing in the final
  database, and insertion and skew stayed within 20 ps of the detailed
  routing (2.203 ns and 0.452 ns in the own clock report). The flow now places
  the clock's diodes in the detailed routing stage and repairs antennas later
  with the clock nets held. Its detailed routing stage ran clean, with no net
  over the antenna ratio (run `clock_diodes`); its later stages have not run.
- Release 1.1: no clean `make signoff` of the current flow has run. The views
  committed in `views/` come from run `clock_first`, a clock-first routing
  that was dropped, so they do not equal a rebuild of this flow. Both misses
  stand in `signoff/pending`. The latest routed layout is that of run
  `clock_held` (`runs/routed_clock_held.png`); the picture above is release
  1.0's.
- The clock nets are routed in the same detailed routing pass as the signals.
  A clock routing pass ahead of the signals was tried and left a signal
  routing that did not converge (`runs/20_clock_routing.rst`).
- While the clock nets are held, the router marks spacing between the special
  boxes of one clock net, which it cannot repair. The stages count those
  markers apart and stop only on markers that involve another net, and the
  router's passes are capped at 8 in those sessions.
- Three upper-tree clock nets that also drive a clock gate keep the default
  rule, because the rule goes to nets whose loads are all buffers.
- In the trial run `clock_taps` sign-off's LVS found one short that neither
  the router nor a KLayout connectivity trace of the GDS found. The cause is
  not known. It did not recur in the release run, and no run since has
  reached sign-off's LVS.
- Mutant survivors 28 and 100 of the sign-off mutant check remain. Each is
  proved to change no port by `make mutant-proofs`, which `make signoff` runs
  and CI does not.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with
NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off tool. `.ci/run` installs what is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, and the early sign-off |
| `make bench` | every testbench run in Verilator |
| `make xcheck` | the four-state reset check in Icarus (`make xcheck-fault` shows it failing) |
| `make mutant-proofs` | the equivalence proofs of surviving mutants 28 and 100, and the broken variants that must fail |
| `make model`, `make cases` | sine tables and their SFDR check; the testbench cases |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement |
| `make gds` | scan stitching, clock tree, routing, routed repair, routed ECO, fill and GDS |
| `make clock-wiring` | every clock net's wire, pins and rule in each stage after detailed routing against the routed stage, and the rule's widths and spacing in the final database |
| `make views` | GDS, LEF, Liberty of both modes at three corners, netlist, SPEF and SDC, and the view check; `make views-update` copies the committed ones into `views/` |
| `make signoff` | the GDS, the views, the own checks and the full sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`build/` holds every output and is not committed. Set `THREADS` to pin the
thread count (default 8); runs repeat exactly only at a fixed count.

## Documents

- `doc/spec.rst`: the specification and plan
- `doc/interface.rst`: ports, registers, report words, where requests meet
- `doc/floorplan.rst`: core size, macro rows, pins, clock tree and grid, derived
- `doc/integration.rst`: views and what the block expects of the chip
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the testbench runs, mutants and their proofs
- `doc/model.rst`: the reference model
- `runs/`: run table (`runs.csv`), run records and layout pictures
