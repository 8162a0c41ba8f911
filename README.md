# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![bfn_top floorplan from run make_signoff_3, drawn by scripts/draw_floorplan.py](runs/top_floorplan.png)

The design is not yet signed off by the specification's definition, one
`make signoff` from a clean checkout with SIGNOFF PASS at every level and
every own check passing. The last whole run, make_signoff_3 at commit
55e07ae, gave SIGNOFF PASS for the partition `bfn_pfb` and SIGNOFF FAIL
for the top `bfn_top` on three checks: lvs and levels, because the run
started the top's sign-off before the partition's had passed (fixed in
scripts/make_signoff.sh since), and drc, with 7,168 off-grid Metal1 pin
markers over one partition that are not yet diagnosed. The strict antenna
check failed at both levels, with one net in the partition at a ratio of
200.4 and one at the top at 200.1, against 200. The other own checks that
had ended passed; flat timing of the top and the grid report had not
ended when this commit was made. The open items are
listed in `signoff/pending` and in `doc/release.rst`.

## Targets and results

The targets of the specification are compared with the results of the
whole run make_signoff_3 (`runs/make_signoff_3.rst`) in the following
table. Power and IR drop come from sign-off's own analysis of the workload
run at the slow corner, with the kit's SRAM Liberty views.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` in `make_signoff_3` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with --release 29 checks, release true | `make_signoff_3` |
| Sign-off, top | SIGNOFF PASS | FAIL: lvs and levels (started before the partition passed), drc (7,168 off-grid Metal1 pin markers); 26 checks pass | `make_signoff_3` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.166 ns, top +0.166 ns | `make_signoff_3` |
| Hold, every corner | slack >= 0 | partition +0.048 ns, top +0.058 ns | `make_signoff_3` |
| Partition timing under Liberty 0.1.3 and 0.1.4 | slack >= 0 | 0.1.3: +0.166 / +0.048 ns, 0.1.4: +0.084 / +0.006 ns (setup / hold) | flat timing of the partition on `make_signoff_3` |
| Clock pin slew, typical | at most 150 ps | partition 73.3 ps; top passes (60 ps from the flow's extraction) | `make_signoff_3` |
| Partition outline | 1,753.44 x 1,168.02 um (frozen) | 1,753.44 x 1,168.02 um, 58.3% utilization | `make_signoff_3` |
| Top outline | 5,470.08 x 2,735.04 um (frozen) | 5,470.08 x 2,735.04 um; 12 tap landings on the locked points | `make_signoff_3` |
| Plain channels | at most 40 um | 40.0 um | `make channels-top` in `make_signoff_3` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` in `make_signoff_3` |
| Static IR drop at peak | top 1.2%, partition 0.4% | partition 0.039%; top 0.21% without the partitions' power (0.70% with it in `top_signoff_8`) | `make_signoff_3`, `top_signoff_8` |
| Grid current at 1.25 x peak | under 70% of the DC limit | partition 17.2% of the bar; top 21.1% without the partitions' power (51.6% in `top_signoff_8`) | `make em-pfb`, `make em-top` in `make_signoff_3`, `runs/grid_peak125.rst` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` in `make_signoff_3` |
| Peak power (workload) | | 59.61 mW per partition; the top's run read 54.9 mW without the partitions | `make_signoff_3` |
| DRC, LVS, antennas | clean | partition clean; top drc and lvs FAIL (see above), antennas clean | `make_signoff_3` |
| Antenna ratio, only a real diode protects | the kit's ratio of 200 | FAIL: 1 net at 200.4 in the partition, 1 at 200.1 at the top (9 nets up to 236.0 before the SRAM diodes) | `make antenna-pfb`, `make antenna-top` in `make_signoff_3` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches | `make scan-sim` in `make_signoff_3` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap pass; a stuck read bit in each SRAM is reported | `make netlist-sim`, `make sram-faults` in `make_signoff_3` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,194 samples | `make four-state` in `make_signoff_3` |
| Coverage | 90% lines and branches | partition 97.6% lines, 97.0% branches; top 98.2%, 95.9% | `make_signoff_3`, CI |
| Mutants | the limits' bars | partition 26 of 30 (control 17 of 20), top 27 of 30 (17 of 20); survivors in `runs/mutants.rst` | `make_signoff_3` |
| Cells, partition | 17,000 planned, 34,000 ceiling | 35,470 logic cells (over the ceiling; the size check passes) | `make_signoff_3` |

## Release 1.0

Release 1.0 is described in `doc/release.rst`. Its figures come from
make_signoff_3, made from a clean clone of commit 55e07ae with build/
empty and an empty HOME in one invocation of `make signoff`. Closed since
the last release candidate: the clock tree now meets the clock pin slew
at the tree stage, the flow's final report reads as sign-off's, both
levels close under both Liberty revisions of the standard cells, the
bench checks the exact BIST run length and an own run checks that each of
the 15 SRAMs reports a stuck read bit, and the outlines and supply taps
are frozen in the limits. Open: the top's sign-off (drc markers, and lvs
and levels in a run that waits for the partition), the top's power
without the partitions, the strict antenna ratio at two nets, the
partition's cell count against its ceiling, and a rebuild checked against
the recorded figures.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench vectors and compares
them, runs the bench, coverage and mutants through `signoff`, runs the
four-state Icarus simulation and the SRAM probe runs on the RTL, takes the
partition through global placement with its floorplan and placed-design
checks, and runs `signoff --early` on both levels.

    make signoff

rebuilds both levels from their RTL to GDS (the top with its ECO stage),
writes the partition's views and the top's abstract and Liberty, runs
`signoff` on each level and then the project's own checks
(scripts/make_signoff.sh): floorplan and scan targets, four-state
simulation, the SRAM probe runs, the strict antenna ratios of both levels,
the 4-cycle column path, TopMetal2 spacing (TM2.bR), the plain channels,
the scan shift through all 11 chains, the BIST and TAP runs on the final
netlists, current density on sign-off's IR solution at both levels, the
grid report at 1.25 times peak, and flat timing across the hierarchy
under both Liberty revisions of the standard cells. Steps that need only
the partition run beside the top's build. SIGNOFF_RECORD names the levels
whose sign-off writes `runs/signoff.csv` (`bfn_pfb`, `bfn_top`, or `1` for
both); a level not named is checked against the recorded figures. The run
takes about 3 hours at 8 threads.

    make handoff

collects the views of both levels with a manifest into `build/handoff`
(`doc/integration.rst`, section 7). Other targets are listed by
`make help`. The flows write into `build/`.

The strict antenna check runs a copy of the kit's antenna deck, made at
run time, in which only a real diode protects a net. Sign-off's own
antenna check and the kit's deck pass every net of both levels. Each own
check was run once on a broken input and failed (`runs/own_checks.rst`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit with its SRAM macros.
The floorplan picture needs matplotlib for OpenROAD's Python (Debian's
python3-matplotlib).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, top floorplan, release notes |
| `model/` | bit-exact reference model and its self-test |
| `rtl/` | Verilog: `lib/` wrappers, `pfb/` partition, `top/` top level |
| `tb/` | top-level testbench, SRAM probes of the own runs, four-state and scan shift benches |
| `tests/` | case generator and its generated vectors |
| `flow/` | constraints and flow hooks by level, the top's ECO stage |
| `scripts/` | make signoff, own checks, hand-off collection, grid report, floorplan picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off record and layout pictures |
