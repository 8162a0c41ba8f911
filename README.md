# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![bfn_top floorplan from run make_signoff_4, drawn by scripts/draw_floorplan.py](runs/top_floorplan.png)

The design is signed off by the specification's definition: one
`make signoff` from a clean checkout, make_signoff_4 at commit e1e7aa3
(`runs/make_signoff_4.rst`), gave SIGNOFF PASS for the partition
`bfn_pfb` and for the top `bfn_top`, and every own check of the run
passed. The partition's record check in that run compared its figures with
those recorded by the earlier whole run make_signoff_3 and passed; the
top's figures were recorded by make_signoff_4, and a rebuild of the top
from the committed record gave an identical layout and passed its record
check (top_rebuild_1). One item stays open in `signoff/pending`: the
partition has 35,470 logic cells against the limits' ceiling of 34,000
(the sign-off size check passes).

## Targets and results

The targets of the specification are compared with the results of the
whole run make_signoff_4 in the following table. Power and IR drop come
from sign-off's own analysis of the workload run at the slow corner, with
the kit's SRAM Liberty views.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` in `make_signoff_4` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record among them; with --release release true | `make_signoff_4` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record written by the run); with --release 30 checks, release true | `make_signoff_4` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.166 ns, top +0.195 ns | `make_signoff_4` |
| Hold, every corner | slack >= 0 | partition +0.048 ns, top +0.056 ns | `make_signoff_4` |
| Flat timing, Liberty 0.1.3 and 0.1.4 | slack >= 0 | top 0.1.3 +0.134 / +0.052 ns, 0.1.4 +0.098 / +0.019 ns; partition 0.1.4 +0.084 / +0.004 ns (setup / hold) | `make flat-timing` in `make_signoff_4` |
| Clock pin slew, typical | at most 150 ps | partition 73.3 ps, top 60.4 ps | `make_signoff_4` |
| Partition outline | 1,753.44 x 1,168.02 um (frozen) | 1,753.44 x 1,168.02 um, 58.3% utilization | `make_signoff_4` |
| Top outline | 5,470.08 x 2,735.04 um (frozen) | 5,470.08 x 2,735.04 um, 63.7% utilization; 12 tap landings on the locked points | `make_signoff_4` |
| Plain channels | at most 40 um | 40.0 um | `make channels-top` in `make_signoff_4` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` in `make_signoff_4` |
| Static IR drop at peak | top 1.2%, partition 0.4% | top 0.693% (VDD), 0.647% (VSS); partition 0.039% | `make_signoff_4` |
| Static IR drop at 1.25 x peak | 2% for both levels together | 0.915% (VDD), 0.857% (VSS) | `make grid-report` in `make_signoff_4`, `runs/grid_peak125.rst` |
| Grid current at 1.25 x peak | under 70% of the DC limit | worst grid shape 18.4% of the limit; worst tap landing (S3) 33.9% of the limit, 48.4% of the bar | `make grid-report`, `make em-top` in `make_signoff_4` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` in `make_signoff_4` |
| Peak power (workload) | | 293.32 mW, of which 59.61 mW per partition | `make_signoff_4` |
| DRC, LVS, antennas | clean | clean at both levels | `make_signoff_4` |
| Antenna ratio, only a real diode protects | the kit's ratio of 200 | no gate over 200 at either level | `make antenna-pfb`, `make antenna-top` in `make_signoff_4` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches | `make scan-sim` in `make_signoff_4` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap pass; a stuck read bit in each SRAM is reported | `make netlist-sim`, `make sram-faults` in `make_signoff_4` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,194 samples | `make four-state` in `make_signoff_4` |
| Coverage | 90% lines and branches | partition 97.6% lines, 97.0% branches; top 98.2%, 95.9% | `make_signoff_4` |
| Mutants | the limits' bars | partition 26 of 30 (control 17 of 20), top 27 of 30 (17 of 20); survivors in `runs/mutants.rst` | `make_signoff_4` |
| Cells, partition | 17,000 planned, 34,000 ceiling | 35,470 logic cells (over the ceiling; the size check passes) | `make_signoff_4` |

## Release 1.0

Release 1.0 is described in `doc/release.rst`. Its figures come from
make_signoff_4, made from a clean clone of commit e1e7aa3 with build/
empty and an empty HOME in one invocation of `make signoff`. Closed since
the last release candidate: both levels now pass sign-off in that one
run, the top's power counts the partitions', the strict antenna check
passes at both levels after a margin of 10% on the ratio in the flow,
flat timing of the whole hierarchy passes under both Liberty revisions,
and the hand-off and the grid report at 1.25 times peak were made from
the run, and a rebuild of the top passed its record check. Open: the
partition's cell count against its ceiling (doc/release.rst, section 3).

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
antenna check and the kit's deck pass every net of both levels, and so
does the strict check in make_signoff_4. Each own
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
