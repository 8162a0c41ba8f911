# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![bfn_top floorplan from run make_signoff_4, drawn by scripts/draw_floorplan.py](runs/top_floorplan.png)

Release 1.1 adds the output `tdo_en`, the enable of the chip's TDO pad, as
a functional ECO on the routed top of release 1.0.1, whose RTL and build
scripts stay frozen. The released top is the ECO level `bfn_top_eco`.
Release 1.1 is signed off by the whole run make_signoff_8
(`runs/make_signoff_8.rst`), made from a clean clone of the release
commit fe69971 with SIGNOFF_RECORD unset. All three levels gave SIGNOFF
PASS with lock and record checked: the partition `bfn_pfb` (30 checks,
record 15 of 15), the 1.0.1 top `bfn_top` that the ECO starts from (31
checks, record 16 of 16) and `bfn_top_eco` (32 checks, frozen 7 of 7,
goals 7 of 7 and record 16 of 16). All 24 steps of the project's own
checks passed, and `make handoff` passed with the ECO level's views.
`signoff/pending` holds no item.

## Targets and results

The targets of the specification are compared with the results of the
whole run make_signoff_8 in the following table, for the partition and
the ECO level that ships. Power and IR drop come
from sign-off's own analysis of the workload run at the slow corner, with
the kit's SRAM Liberty views.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` in `make_signoff_8` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock and record (15 of 15) among them | `make_signoff_8` |
| Sign-off, top 1.0.1 (ECO start) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock and record (16 of 16) among them | `make_signoff_8` |
| Sign-off, ECO level `bfn_top_eco` | SIGNOFF PASS | SIGNOFF PASS, 32 checks, lock, frozen (7 of 7), goals (7 of 7) and record (16 of 16) among them | `make_signoff_8` |
| ECO on the frozen top | no start cell moved | 4 cells added, 0 moved or removed, 28 nets rerouted | `eco_tdo_en_1`, `make_signoff_8` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.166 ns, top +0.219 ns | `make_signoff_8` |
| Hold, every corner | slack >= 0 | partition +0.048 ns, top +0.096 ns | `make_signoff_8` |
| Flat timing, Liberty 0.1.3 and 0.1.4 | slack >= 0 | top 0.1.3 +0.219 / +0.050 ns, 0.1.4 +0.105 / +0.021 ns; partition 0.1.4 +0.084 / +0.004 ns (setup / hold) | `make flat-timing` in `make_signoff_8` |
| Clock pin slew, typical | at most 150 ps | partition 73.3 ps, top 59.0 ps | `make_signoff_8` |
| Views against sign-off port slack | within the stated tolerance | partition 8 port checks, ECO top 24 (column input, beam output, TAP with `tdo_en`) within tolerance at every corner | `make view-arcs` on `make_signoff_8` |
| Partition outline | 1,753.44 x 1,168.02 um (frozen) | 1,753.44 x 1,168.02 um | `make_signoff_8` |
| Top outline | 5,470.08 x 2,735.04 um (frozen) | 5,470.08 x 2,735.04 um; 12 tap landings on the locked points, which are the abstract's only supply pins | `make_signoff_8` |
| Plain channels | at most 40 um | 40.0 um | `make channels-top` in `make_signoff_8` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` in `make_signoff_8` |
| Static IR drop at peak | top 1.2%, partition 0.4% | top 0.693% (VDD), 0.647% (VSS); partition 0.039% (VDD) | `make_signoff_8` |
| Static IR drop at 1.25 x peak | 2% for both levels together | 0.915% (VDD), 0.857% (VSS) | `make grid-report` on `make_signoff_8` |
| Grid current at 1.25 x peak | under 70% of the DC limit | worst grid shape 18.4% of the limit; worst tap landing (S3) 34.0% of the limit | `make grid-report` on `make_signoff_8` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` in `make_signoff_8` |
| Peak power (workload) | | 293.79 mW, of which 59.61 mW per partition | `make_signoff_8` |
| DRC, LVS, antennas | clean | clean at both levels | `make_signoff_8` |
| Antenna ratio, only a real diode protects | the kit's ratio of 200 | no gate over 200 at either level | `make antenna-pfb`, `make antenna-top` in `make_signoff_8` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches | `make scan-sim` in `make_signoff_8` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap pass on the ECO netlist, `tdo_en` checked at 908 falling TCK edges in all 16 states; a stuck read bit in each SRAM is reported | `make netlist-sim`, `make sram-faults` in `make_signoff_8` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,994 samples (ECO sources, `tdo_en` among them) | `make four-state` in `make_signoff_8` |
| Coverage | 90% lines and branches | partition 97.6% lines, 97.0% branches; ECO top 98.4%, 97.3% | `make_signoff_8` |
| Mutants | the limits' bars | partition 26 of 30 (control 17 of 20), ECO top 27 of 30 (17 of 20); survivors in `runs/mutants.rst` | `make_signoff_8` |
| Cells, partition | 71,000 ceiling (twice the corrected plan of 35,500) | 35,470 logic cells | `make_signoff_8` |

The partition was planned at 17,000 cells. Its first synthesis counted
about twice that, because the two FFTs hold radix-4 accumulators and a
double-buffered stage-2 input for two columns each, storage that the
estimate had not counted, so the plan was corrected at RTL freeze to
35,500 cells and the limits' ceiling to 71,000 (specification, section
10).

## Release 1.1

Release 1.1 is described in `doc/release.rst`. The ECO level adds a
register, its decode of the two shift states, a wire buffer and a port
buffer on filler sites of the routed 1.0.1 top, and the pin `tdo_en` on
Metal3 beside `tdo` (`runs/eco_tdo_en_1.rst`). `rtl/` and `tb/` are as in
1.0.1, and `eco/` holds the patches and the ECO script. The top's own
checks and the hand-off of release 1.1 took the ECO level
(`TOP_LEVEL=bfn_top_eco`). The 1.0.1 top is still built and signed off as
the ECO's start. What was not run is listed in the release notes, section
6.

## Release 1.2, in development

Release 1.2 makes the base layers final for the chip's tapeout and
changes no function (specification, section 11). Two fill levels start
from the frozen databases and will ship: `bfn_pfb_fill` from the 1.0.1
partition and `bfn_top_fill` from `bfn_top_eco`, with `bfn_pfb_fill` as
its partitions. Each adds spare cells, decaps on free row sites, metal
fill in the database and Activ and GatPoly fill in its GDS, and the top
narrows its TopMetal2 straps from 24 to 16 um (`flow/fill/`,
`make build-pfb-fill build-top-fill`). The fill levels list the same
design files as `bfn_pfb` and `bfn_top_eco`, so their bench and mutants
are those levels' runs.

The measurements that set the fill are in `runs/fill_measure_1.rst`.
Sign-off's extraction leaves fill in the database out, so timing with
fill is the project's fill timing check (`make fill-timing`), and the
top's density is the project's density check (`make density-top`),
because three of the deck's windows lie wholly in the empty keep-out. A
timing repair ahead of the decaps sizes, buffers and adds hold delay
under the kit's Liberty with the fill's capacitance
(`flow/fill/repair_fill.tcl`). The development builds of both levels are
recorded in `runs/pfb_fill_2.rst` and `runs/top_fill_2.rst`: Metal2 to
Metal5 from 6 to 16% to 37 to 50%, TopMetal2 at the top from 78.8% to
53.4% less the keep-out, setup with fill +0.215 ns at the partition and
+0.200 ns at the top, and flat timing with fill met under both Liberty
revisions (worst setup +0.047 ns, hold +0.003 ns). The partition's
TopMetal2 density stays open (`signoff/pending`), because that layer is
the top's grid over it, so `bfn_pfb_fill` is SIGNOFF OPEN. Sign-off takes
a partition's GDS as clean only from a passing run of the partition, so
`bfn_top_fill`'s drc flags the kit's SRAM layout inside the partitions
and its lvs cannot compare them (both pending, run record top_fill_2),
and the top is not signed off either. The view-arcs check fails at both
fill levels, whose slow and typical views see the fill while sign-off's
slack does not (pending). A first `make signoff` of the five levels
from a clean clone (`runs/make_signoff_9.rst`) stopped in the filled
partition's build, which had never run from an empty build folder; once
fixed, the resumed run rebuilt both fill levels identically to the
development builds, and it showed that the filled top's sign-off needs
the machine's memory to itself. The whole run from a clean clone of the
release commit and the hand-off after it have not been made yet, and
release 1.1 stays the signed-off release.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench vectors and compares
them, runs the bench, coverage and mutants through `signoff`, runs the
four-state Icarus simulation and the SRAM probe runs on the RTL, takes the
partition through global placement with its floorplan and placed-design
checks, and runs `signoff --early` on both levels. For the ECO level it
runs lock, design, bench and mutants, the four-state run of the patched
sources and `signoff --early` on its synthesized netlist. For the fill
levels it runs lock and design, and `signoff --early` on the placed
partition and on the ECO's synthesized netlist. The function checks run
in two chains beside the flow. A clean-clone run of commit 9f8f420 took
1221 s beside development runs of the fill levels (ci_9f8f420 in
`runs/runs.csv`).

    make signoff

rebuilds every level from its RTL to GDS: the partition and the 1.0.1
top, the TDO enable ECO on the routed top, and the fill levels on the
routed partition and on the ECO (scripts/make_signoff.sh). It writes and
checks the views of every level that another level or the hand-off reads,
runs `signoff` on all five levels, and then the project's own checks on
the fill levels, which ship: the scan shift through all 11 chains, the
BIST and TAP runs on the final netlists, the four-state simulation and
the SRAM probe runs on the RTL, flat timing across the hierarchy under
both Liberty revisions with the fill, the fill timing check at both
levels, the grid report and current density at 1.25 times peak on the
narrowed grid, the strict antenna ratios, TopMetal2 spacing (TM2.bR), the
plain channels, the column path, the clock arrival, the Liberty views
against their sign-off port slack, and the top's density check. The
floorplan check still runs on the placed 1.0.1 partition, since the fill
level has no placement stage. Independent levels are built and signed off
side by side. SIGNOFF_RECORD names the levels whose sign-off writes
`runs/signoff.csv` (`bfn_pfb`, `bfn_top`, `bfn_top_eco`, `bfn_pfb_fill`,
`bfn_top_fill`, or `1` for all); a level not named is checked against the
recorded figures. The three-level run of release 1.1 took 4 h 38 min at 8
threads (make_signoff_8). The five-level run has not been made whole
yet; by the steps' times in make_signoff_9 it takes about 5 h 30 min.

    make handoff

collects the views of the partition and the top level that `TOP_LEVEL`
names (default `bfn_top_fill`, with `bfn_pfb_fill`) with a manifest into
`build/handoff`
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
| `eco/` | release 1.1 ECO: RTL and bench patches, ECO script, SDC of `tdo_en` |
| `scripts/` | make signoff, own checks, hand-off collection, grid report, floorplan picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off record and layout pictures |
