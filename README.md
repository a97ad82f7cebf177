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

![Routed pointer_agc of release 1.5, 1,962 x 1,240 um, written with the GDS (flow/stream_gds.py) in run release_1_5](runs/routed_1_5.png)

**Sign-off status:** release 1.5 is signed off. One `make signoff
THREADS=14 SIGNOFF_ARGS=--record` in a fresh clone of commit `215bd50` with an
empty `build/` gave `SIGNOFF PASS pointer_agc: 31 passed` with every own check
passing (run `release_1_5`, `runs/30_release_1_5.rst`), and the release bars
(`signoff run --release`) on the same build gave `SIGNOFF PASS pointer_agc: 32
passed`. Release 1.5 is
release 1.4 with an antenna diode beside every macro input pin and every
read-data flop, so that the strict antenna deck (`make antenna-strict`), which
counts the gates and wire inside the macros, finds no gate over its limit
(`runs/29_antenna_diodes.rst`). It also has test cases, unit checks and
sign-off faults for two one-line faults of the blocker search and the crest
factor (`doc/verification.rst`, Fault tests). Its RTL is release 1.4's.

Release 1.4 (commit `8b0d934`, run `release_1_4`, `runs/28_release_1_4.rst`)
repaired the register port and fast attack. Release 1.3 (commit `ebaf056`,
run `release_1_3`, `runs/26_release_1_3.rst`) routed around the held clock
nets in sessions of their own. Release 1.2 (commit `065401c`, run
`release_1_2`, `runs/24_release_1_2.rst`) recovered clock and register power.
Releases 1.4, 1.3, 1.2, 1.1 (commit `eb7ef18`, run `release_1_1`,
`runs/21_release_1_1.rst`) and 1.0 (commit `906b71a`, run `release_1_0`,
`runs/17_release.rst`) stay buildable and recorded. The layout of release 1.4
fails the strict antenna deck (16 gates inside the frame memories at ratios
up to 263 against 200, run `antenna_1_4_rebuild`).

## Targets and results

The column "Release 1.5" comes from run `release_1_5` (`runs/30_release_1_5.rst`),
the column "Release 1.4" from run `release_1_4` (`runs/28_release_1_4.rst`), each
one `make signoff THREADS=14 SIGNOFF_ARGS=--record` in a fresh clone with an
empty `build/`, every stage built in that run. Figures in brackets are release
1.3's (run `release_1_3`, `runs/26_release_1_3.rst`), given where they moved.
The sine SFDR comes from `make model` (`runs/sine_sfdr.txt`), and the outline
from `doc/floorplan.rst`, which the floorplan script computes on every run.
The RTL of releases 1.5 and 1.4 is that of commit `f3e16de`, and the RTL of
release 1.3 that of commit `baeddb9`.

| Target | Limit | Release 1.5 | Release 1.4 [1.3] | Source |
|---|---|---|---|---|
| Sample clock, setup, slow corner, 5% OCV | 8.138 ns | +0.344 ns (worst of both modes and all corners) | +0.374 ns [+0.394] | sign-off `slack` |
| Hold, every corner and mode | 0 | +0.069 ns (fast corner) | +0.071 ns [+0.064] | sign-off `slack` |
| `clk_smp` insertion delay, slow corner | 2.7 ns | 2.156 ns (own report); sign-off mean arrival at the port registers 1.889 ns | 2.248 ns; 1.953 ns [2.138; 1.896] | `flow/clock_report.tcl`, sign-off `clocks` |
| `clk_smp` skew, slow corner | 0.6 ns | 0.410 ns (own report, every register and the 12 macro clock pins) | 0.459 ns [0.397] | `flow/clock_report.tcl` |
| Clock nets after detailed routing | none touched | 0 of 1,489 rewired, rebuffered, opened or off their rule at each stage; 0 width and 0 spacing misses of the rule in the final database | none touched, 0 misses, 1,524 nets | own `clock-wiring` |
| Clock change from detailed routing to the final database | explained over 20 ps | -11 ps insertion, +1 ps skew, at the routed repair | -1 ps, -1 ps [-9, -9] | `flow/clock_report.tcl` |
| Clock-pin slew, typical | 150 ps | 76.2 ps | 74.5 ps [78.0] | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty, 8 | no miss | no miss | sign-off `electrical` |
| Static IR drop | 3% per rail | 0.075% VDD, 0.075% VSS | 0.064%, 0.062% [0.072%, 0.067%] | sign-off `ir` |
| DRC, LVS, router | no marker | 0 markers, clean, 0; no marker inside a held clock net | the same | sign-off `drc`, `lvs`, `routing` |
| Antenna | no violation | 0 nets | 0 nets | sign-off `antenna` |
| Antenna with the gates and wire inside the macros, a diode counted from the metal that joins it | ratio 200, 220 may stand | 0 gates over 220; 4 gates of one standard-cell net at 200.1 | 16 gates over 220 inside the frame memories, worst 263.0 (run `antenna_1_4_rebuild`) | own `make antenna-strict` |
| Die area (goal) | 2,440,000 um2 | 2,432,864 um2 | 2,432,864 um2 | sign-off `goals` |
| Workload power, typical (goal) | 54.0 mW | 44.3 mW (44.291) | 44.4 mW (44.438) [44.365] | sign-off `power`, `goals` |
| Clock network power, typical | 15.0 mW | 7.570 mW | 7.739 mW [7.598] | own `make power-table` |
| Cells | about 33,000 | 34,315 logic cells, `CHANNELS` = 1, and 2,044 antenna diodes at the macros | 34,315 [34,156] | sign-off `size`, `runs/synth_counts.rst` |
| FFT frame and bin-power update | 2,900 cycles | 2,617 | 2,617 | bench `workload` |
| Fast attack, port to port | 6 cycles | 5 | 5 | bench `workload` |
| Random gain steps inside dwells, bit for bit | model | all twelve runs pass | all twelve runs pass | bench `gain_steps+write_at_start` and the other runs |
| Register port across resets, `FA_STEP` 0 | the interface description | 0 of 1,426 placements fail; `FA_STEP` 0 dwells end and report | the same [fail 30, 192, 19 and 20 placements; no report at `FA_STEP` 0] | `make unit`, `make unit-before` |
| Blocker on bin 0, crest factor above 16 bits | the specification | both cases pass; each one-line fault fails its case and the decision bench, and is caught by sign-off's `faults` | no test (each fault passed every CI test) | `make fault-tests`, sign-off `faults` |
| Sine and cosine SFDR | 72 dBc | 74.07 dBc, worst of 28 words | 74.07 dBc | `runs/sine_sfdr.txt` |
| Starting utilization | 54% | 54.34% with the diodes (57.6% routed) | 53.87% (57.2% routed) [53.80%] | floorplan stage, sign-off `placement` |
| Aspect ratio, long side east-west | 1.6:1 | 1,943 x 1,217 um core | 1,943 x 1,217 um core | `doc/floorplan.rst` |
| Freeze coverage, enable and sample bus, per unit | met | 1,176 measurement registers of the specification's table: 2 frozen directly, 1,174 behind 19 frozen clock gates, none missing; enable worst setup +0.80 ns, worst hold +0.11 ns (fast) | 1,174 behind 17 gates, none missing, +1.12 ns, +0.09 ns | own `freeze_report` |
| 512x32 and 256x32 read paths | met | 512x32 +0.73 ns, 256x32 +1.95 ns at least (slow setup) | +0.67 ns, +1.98 ns [+0.73, +1.99] | own `sram_path_report` |
| Hand-off views equal to the rebuild | equal | 9 of 9 equal (functional and shift Liberty at three corners, LEF, two SDC) | 9 of 9 equal | sign-off `rebuilt` |

## Status

Closed:
- Specification, interface, integration notes, review table and reference
  model.
- RTL of every unit at full size, with `CHANNELS` = 1, the count nearest
  33,000 cells. RTL freeze from commit `da41da8`. For release 1.2 the FFT
  transform and the fast-attack window got clock gates (commit `baeddb9`,
  `doc/spec.rst`). For release 1.4 the register port's handshake and the
  fast-attack decision were repaired (commit `f3e16de`,
  `runs/27_port_repair.rst`; `doc/interface.rst`, Register port;
  `doc/spec.rst`, Clocks and resets and Fast attack). The locked testbench, the
  unit benches, the four-state reset check and the sign-off's lock, design,
  bench, coverage, mutant and equivalence checks pass on it.
- Testbench: twelve runs matching the model bit for bit and the gain strobes
  cycle for cycle, among them register writes landed in, before and after a
  start step (`write_at_start`) and `STATUS` reads landed at the BIST
  hand-off. 99.4% of lines and 97.5% of branches covered. In
  the release runs `release_1_0` and `release_1_1` 29 of 30 mutants and 19 of
  20 control mutants were caught, and in `release_1_2`, on the RTL with the
  new clock gates, 28 of 30 and 18 of 20, and in `release_1_4`, on the
  repaired RTL, 28 of 30 and 18 of 20 again, with survivors 27, 32, 90 and
  101, and in `release_1_5`, with the two new cases, the same. Survivors 27,
  28, 32, 90 and 100 (101 in the newer draws) are proved to change no port by
  `make mutant-proofs` (`doc/verification.rst`, Mutants), which runs among
  the own checks of `make signoff` and fails it when a proof fails or is not
  decided. Release 1.5's own checks ran all five proofs.
- Fault tests (`doc/verification.rst`, Fault tests): the cases
  `first_bin_blocker` (played in the `dwell_n1` run) and `crest_saturation`
  (in the `burst` run) and two checks of the decision bench catch a blocker
  search that never checks bin 0 and a crest factor that saturates only when
  the divider overflows. `make fault-tests` makes a copy of the RTL with each
  fault and passes only when the RTL passes and each copy fails its own tests,
  and sign-off's `faults` check plants each patch of `tests/faults` and finds
  it caught by its bench run (2 of 2 in run `release_1_5`). The fault tests
  run in CI and among the own checks.
- Unit benches (`make unit`): the register port under Verilator and Icarus,
  the report FIFO, the memory BIST and the decision unit, with a sweep for
  each repaired defect of the register port and the `FA_STEP` = 0 dwells.
  Each sweep fails on release 1.3's RTL (`make unit-before`) and passes on
  release 1.4's. They run in CI and among the own checks.
- Flow from RTL to GDS under `make`, each stage rerun when its inputs' content
  changes: synthesis, scan, floorplan, grid, placement, scan stitching, clock
  tree, repair after the tree, global routing with repair, detailed routing,
  routed repair at sign-off's RC scale, a routed ECO stage for open and
  overloaded nets, fill, GDS and hand-off views.
- Clock structure designed from the floorplan (`doc/spec.rst`, Clock;
  `doc/floorplan.rst`, Clock tree): clock gates cloned by register cluster, a
  trunk from the pin, an upper tree built level by level to taps and gates,
  and delay buffers that balance each tap and gate, with the rule of each
  class of clock net derived in `doc/floorplan.rst` (Clock net rule). For
  release 1.2 the subtrees below the taps and gates are the flow's own, with
  `sg13g2_buf_4` leaves of up to 8 sinks, derived for power and slew in
  `doc/floorplan.rst` (Subtrees and leaves) and reviewed (DR20 to DR28).
- Clock nets held fixed from the detailed routing on (`doc/floorplan.rst`,
  Clock net rule and Clock routing; `runs/20_clock_routing.rst`): the clock's
  antenna diodes are placed in the detailed routing stage; the routed repair
  and the ECO stage lock every clock cell, keep repair off the tree and the
  registers' sizes, and route around the clock nets held as fixed shapes with
  their rule's spacing; the ECO stage stops on any open clock net, in the SPEF
  or without a wire. In runs `release_1_1`, `release_1_2`, `release_1_4` and
  `release_1_5` `make clock-wiring` counted 0 clock nets rewired, rebuffered,
  opened or taken off their rule at each stage after the detailed routing, and
  no width or spacing miss of the rule in the final database; insertion moved
  by 5 ps, 12 ps, 1 ps and 11 ps.
- Clock and register power (release 1.2): the power table of release 1.1 by
  group, clock class, gate, unit and macro (`runs/22_power.rst`), the tree
  derived from it (`doc/floorplan.rst`, Clock tree), its review (DR20 to DR28),
  clock gates on the FFT transform and the fast-attack window, and three
  candidates (`runs/23_power_candidate.rst`). Workload power 44.4 mW against
  54.0, the clock network 7.6 mW against 15.0 (run `release_1_2`).
- The cause of the markers that the router left between the shapes of one
  held clock net (257 in each held routing of `release_1_1`, 233 of
  `release_1_2`): in the session where pin access had run, the router only
  updated its design and kept the clock nets regular, so the held shapes were
  route shapes to it (`runs/24_release_1_2.rst`, with the tool's source lines).
  From commit `ebaf056` (release 1.3) each held routing runs in a session of
  its own, where the router reads the held nets as special nets: 0 such
  markers and no cap on the router's passes in run `release_1_3`, and the
  routed repair and ECO stage took 927 s instead of 2,065 s.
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
- Antenna diodes at the macros (`doc/floorplan.rst`, Macro rows;
  `runs/29_antenna_diodes.rst`): one beside each of the 1,852 macro input
  pins and each of the 192 read-data flops, fixed with the floorplan. The
  strict antenna deck (`make antenna-strict`, derived from the kit's deck so
  that a diode protects a gate only from the metal that joins it, run on the
  GDS with the gates and wire inside the macros) fails on any ratio over 220.
  It fails release 1.4's layout with 16 gates (worst 263.0) and passes release
  1.5's with 0 over 220 and four gates of one standard-cell net at 200.1.
- Own checks in `make signoff`, each seen to fail once on a bad input:
  strict antenna deck, fault tests,
  four-state reset check, unit benches, scan shift through all eight chains, clock report,
  freeze coverage and slack per unit, SRAM read paths, clock wiring, mutant
  proofs, open nets in the final SPEF, the floorplan, the view check, and the
  power table's clock network against 15.0 mW (it fails on release 1.1 at
  22.484 mW, `runs/22_power.rst`).
- CI (`.ci/run`) from a fresh clone with an empty HOME: passed on the release
  1.1 commit `eb7ef18` in 517 s and on `ca16cf4`, its record, in 432 s, and on
  `89ee0c7` of release 1.2, on the landing that ended with `065401c`
  (482 s), on `b1748c4`, after the release 1.3 commit `ebaf056` (447 s;
  the commits between them change only documents and run records), and on
  `f3e16de`, the repaired RTL of release 1.4 (518 s), and on `5a69048`, after
  the release 1.4 record and the proof of survivor 32 (297 s), and on
  `215bd50`, release 1.5's commit (330 s).

Open:
- The clock nets are routed in the same detailed routing pass as the signals,
  and held fixed from then on. A clock routing pass ahead of the signals was
  tried and left a signal routing that did not converge
  (`runs/20_clock_routing.rst`); the locations of its violations were not
  read.
- `signoff/pending` is empty.
- The late clocking of registers that still miss setup after the tree's
  repair (commit `c4923e1`, `doc/floorplan.rst`, Balancing) was judged at the
  tree stage and global route only, and was not part of the review of the new
  tree (`doc/design_review.rst`, DR20 to DR28). In run `release_1_5` it
  clocked one register late (-0.014 ns of setup after the tree's repair,
  +0.010 ns after it); sign-off's setup, hold and clock checks passed with
  that delay buffer in place. In run `release_1_4` no register was clocked
  late.
- In the trial run `clock_taps` sign-off's LVS found one short that neither
  the router nor a KLayout connectivity trace of the GDS found. The cause is
  not known. It did not recur in runs `release_1_0`,
  `clock_wiring_fixed_signoff` and `release_1_1`.
- The open-net check of the final SPEF reads only the nets that the SPEF
  holds, and extraction leaves out a net without any wire. The ECO stage
  checks the database for such nets, and `make clock-wiring` finds a clock net
  without a wire in every stage; a signal net that lost its whole wire after
  the ECO stage would be left to sign-off's own checks.
- Mutant survivors 27, 28, 32, 90 and 100 (101 in the newer draws) remain in
  the locked testbench. Each is proved to change no port by
  `make mutant-proofs` (`doc/verification.rst`, Survivors), which
  `make signoff` runs and CI does not.
- The strict antenna deck is not the kit's own deck, and its limit of 220 is
  the ratio that may stand under it, not a rule of the kit. No trial showed
  which of the 2,044 diodes it needs. The overflow half of the crest factor's
  saturation is reached only together with a quotient above 16 bits
  (`doc/verification.rst`, Limits of the bench).

## Using the repository

You need the tools of the `chip` machine: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with
NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off tool. `.ci/run` installs what is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: the unit benches, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, and the early sign-off |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit benches of the register port, report FIFO, memory BIST and decision unit (`make unit-before UNIT_RTL=folder` runs them on another RTL folder) |
| `make xcheck` | the four-state reset check in Icarus (`make xcheck-fault` shows it failing) |
| `make fault-tests` | the RTL and a copy with each one-line fault of `doc/verification.rst` (Fault tests) on their cases and the decision bench |
| `make antenna-strict` | the strict antenna deck on `build/flow/6_final.gds` and its markers against 220 (`ANTENNA_GDS` names another layout) |
| `make mutant-proofs` | the equivalence proofs of surviving mutants 27, 28, 32, 90 and 100, and the broken variants that must fail |
| `make power-table` | the own power table (by group, clock class, gate, unit and macro) of the sign-off run in `build/signoff/pointer_agc`, and the clock network against 15.0 mW |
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
