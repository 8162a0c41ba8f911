# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![bfn_top floorplan from run make_signoff_4, drawn by scripts/draw_floorplan.py](runs/top_floorplan.png)

Release 1.0.1 was built and signed off by one `make signoff` from a
clean clone with SIGNOFF_RECORD unset, make_signoff_6
(`runs/make_signoff_6.rst`): both the partition `bfn_pfb` (30 checks, lock
and record 15 of 15 among them) and the top `bfn_top` (31 checks, lock and
record 16 of 16 among them) gave SIGNOFF PASS, and so the design is signed
off by the specification's definition. The top's figures moved with the
corrected partition views; they were recorded by the earlier run
make_signoff_5 and checked by make_signoff_6, which gave the same figures.
`signoff/pending` holds no item.

## Targets and results

The targets of the specification are compared with the results of the
whole run make_signoff_6 in the following table. Power and IR drop come
from sign-off's own analysis of the workload run at the slow corner, with
the kit's SRAM Liberty views.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` in `make_signoff_6` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock and record (15 of 15) among them | `make_signoff_6` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock and record (16 of 16) among them | `make_signoff_6` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.166 ns, top +0.219 ns | `make_signoff_6` |
| Hold, every corner | slack >= 0 | partition +0.048 ns, top +0.096 ns | `make_signoff_6` |
| Flat timing, Liberty 0.1.3 and 0.1.4 | slack >= 0 | top 0.1.3 +0.219 / +0.050 ns, 0.1.4 +0.105 / +0.021 ns; partition 0.1.4 +0.084 / +0.004 ns (setup / hold) | `make flat-timing` in `make_signoff_6` |
| Clock pin slew, typical | at most 150 ps | partition 73.3 ps, top 59.0 ps | `make_signoff_6` |
| Views against sign-off port slack | within the stated tolerance | partition 8 port checks, top 20 (column input, beam output, TAP) within tolerance at every corner | `make view-arcs` on `make_signoff_6` |
| Partition outline | 1,753.44 x 1,168.02 um (frozen) | 1,753.44 x 1,168.02 um | `make_signoff_6` |
| Top outline | 5,470.08 x 2,735.04 um (frozen) | 5,470.08 x 2,735.04 um; 12 tap landings on the locked points, which are the abstract's only supply pins | `make_signoff_6` |
| Plain channels | at most 40 um | 40.0 um | `make channels-top` in `make_signoff_6` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` in `make_signoff_6` |
| Static IR drop at peak | top 1.2%, partition 0.4% | top 0.693% (VDD), 0.647% (VSS); partition 0.039% (VDD) | `make_signoff_6` |
| Static IR drop at 1.25 x peak | 2% for both levels together | 0.915% (VDD), 0.857% (VSS) | `make grid-report` on `make_signoff_6` |
| Grid current at 1.25 x peak | under 70% of the DC limit | worst grid shape 18.4% of the limit; worst tap landing (S3) 34.0% of the limit | `make grid-report` on `make_signoff_6` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` in `make_signoff_6` |
| Peak power (workload) | | 293.79 mW, of which 59.61 mW per partition | `make_signoff_6` |
| DRC, LVS, antennas | clean | clean at both levels | `make_signoff_6` |
| Antenna ratio, only a real diode protects | the kit's ratio of 200 | no gate over 200 at either level | `make antenna-pfb`, `make antenna-top` in `make_signoff_6` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches | `make scan-sim` in `make_signoff_6` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap pass; a stuck read bit in each SRAM is reported | `make netlist-sim`, `make sram-faults` in `make_signoff_6` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,194 samples | `make four-state` in `make_signoff_6` |
| Coverage | 90% lines and branches | partition 97.6% lines, 97.0% branches; top 98.2%, 95.9% | `make_signoff_6` |
| Mutants | the limits' bars | partition 26 of 30 (control 17 of 20), top 27 of 30 (17 of 20); survivors in `runs/mutants.rst` | `make_signoff_6` |
| Cells, partition | 71,000 ceiling (twice the corrected plan of 35,500) | 35,470 logic cells | `make_signoff_6` |

The partition was planned at 17,000 cells. Its first synthesis counted
about twice that, because the two FFTs hold radix-4 accumulators and a
double-buffered stage-2 input for two columns each, storage that the
estimate had not counted, so the plan was corrected at RTL freeze to
35,500 cells and the limits' ceiling to 71,000 (specification, section
10).

## Release 1.0.1

Release 1.0.1 is described in `doc/release.rst`. It changes no RTL. The
top's abstract and Liberty views are now written by the project's own
scripts and checked (the abstract leaves every pin reachable and the
keep-out free and offers only the twelve supply landings as supply pins,
and the Liberty views carry no clock driver), the Liberty views of both
levels read the extraction scaled as sign-off reads it at each corner,
and the top was closed again on the partition's corrected views. The
integration notes now give the clock arrival, the supply landings and
their currents, the fill policy and the scan capture from runs.
The figures come from make_signoff_6, made from a clean clone with build/
empty, an empty HOME and SIGNOFF_RECORD unset. What was not run is listed
in the release notes, section 5.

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
writes and checks the views of both levels (the top's abstract with a
pin access run in a scratch design), runs
`signoff` on each level and then the project's own checks
(scripts/make_signoff.sh): floorplan and scan targets, four-state
simulation, the SRAM probe runs, the strict antenna ratios of both levels,
the 4-cycle column path, TopMetal2 spacing (TM2.bR), the plain channels,
the scan shift through all 11 chains, the BIST and TAP runs on the final
netlists, current density on sign-off's IR solution at both levels, the
grid report at 1.25 times peak, flat timing across the hierarchy under
both Liberty revisions of the standard cells, the slack with raised
capacitance for metal fill, both levels' Liberty views against their
sign-off port slack, and the clock arrival at both levels' registers. Steps that need only
the partition run beside the top's build. SIGNOFF_RECORD names the levels
whose sign-off writes `runs/signoff.csv` (`bfn_pfb`, `bfn_top`, or `1` for
both); a level not named is checked against the recorded figures. The run
took 3 h 39 min at 8 threads (make_signoff_6).

    make handoff

collects the views of both levels with a manifest into `build/handoff`
(`doc/integration.rst`, section 7). Other targets are listed by
`make help`. The flows write into `build/`.

The strict antenna check runs a copy of the kit's antenna deck, made at
run time, in which only a real diode protects a net. Sign-off's own
antenna check and the kit's deck pass every net of both levels
(make_signoff_6). Each own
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
