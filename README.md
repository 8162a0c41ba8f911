# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![bfn_top floorplan from run make_signoff_4, drawn by scripts/draw_floorplan.py](runs/top_floorplan.png)

Release 1.2.1 mends three faults of the top's RTL: the partitions now take
the top's TAPS, a configuration header in the last two pin cycles of a
frame is judged against the swap still pending for it, and the TAP's
request kind and inject bits and the core's status holding register no
longer change under `trst_n` or `rst_n` while the other side can see
their qualifier; `rst_n` no longer lowers the core's acknowledge, so a
request answered before a reset keeps its snapshot. The mends are
patches in `eco/`, and the top is laid out again from the patched copy,
which also carries the TDO pad's enable `tdo_en` of release 1.1, so the
ECO level `bfn_top_eco` is no longer built. The released levels are the
fill levels `bfn_pfb_fill` and `bfn_top_fill`, built on the final
databases of the partition and of the top. Release 1.2.1 has been built
and signed off in development runs (`runs/top_mends_1.rst` and
`runs/top_mends_4.rst`) but not yet by a whole `make signoff` from a
clean clone, so it is not signed off; its figures are in the section
Release 1.2.1 below.

## Targets and results

The targets of the specification are compared with the results of
release 1.2's whole run make_signoff_10 in the following table, for the fill levels
that ship, `bfn_pfb_fill` (partition) and `bfn_top_fill` (top), unless a
row names another level. Timing without fill, power and IR drop come from
sign-off's own analysis at each level, whose extraction leaves the fill
out; timing with fill comes from the fill timing check and flat timing.
Release 1.1's figures are in `runs/make_signoff_8.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` in `make_signoff_10` |
| Sign-off, partition 1.0.1 (fill start) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock and record (15 of 15) among them | `make_signoff_10` |
| Sign-off, top 1.0.1 (ECO start) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock and record (16 of 16) among them | `make_signoff_10` |
| Sign-off, ECO level `bfn_top_eco` (fill start) | SIGNOFF PASS | SIGNOFF PASS, 32 checks, lock, frozen (7 of 7), goals (7 of 7) and record (16 of 16) among them | `make_signoff_10` |
| Sign-off, `bfn_pfb_fill` | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 30 checks passed, lock, frozen (7 of 7), goals (7 of 7) and record (15 of 15) among them; drc open on TM2.c alone, listed in `signoff/pending` | `make_signoff_10` |
| Sign-off, `bfn_top_fill` | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 29 checks passed, lock, frozen (7 of 7), goals (8 of 8) and record (16 of 16) among them; drc open on metal1_pin_Offgrid (7,168 markers, all inside the partitions' SRAMs) and lvs on inside/bfn_pfb, both listed in `signoff/pending`, and levels, which reads the partition's open run | `make_signoff_10` |
| Fill levels on the frozen databases | changes within the goals | partition 722 cells added (650 spares and ties, 72 repair), 14 resized, 6 moved, 0 removed, 538 nets rerouted; top 351 added (350, 1), 12 resized, 3 moved, 0 removed, 142 nets rerouted | frozen and goals in `make_signoff_10` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.271 ns, +0.215 ns with fill; top +0.226 ns, +0.200 ns with fill | sign-off and `make fill-timing` in `make_signoff_10` |
| Hold, every corner | slack >= 0 | partition +0.057 ns, +0.044 ns with fill; top +0.096 ns, +0.096 ns with fill | sign-off and `make fill-timing` in `make_signoff_10` |
| Flat timing with fill, Liberty 0.1.3 and 0.1.4 | slack >= 0 | top 0.1.3 +0.087 / +0.043 ns, 0.1.4 +0.047 / +0.011 ns; partition 0.1.3 +0.214 / +0.044 ns, 0.1.4 +0.120 / +0.003 ns (setup / hold) | `make flat-timing` in `make_signoff_10` |
| Clock pin slew | at most 150 ps | typical corner: partition 73.5 ps, top 59.0 ps (sign-off); 0 of 3,412 register clock pins over 150 ps at the filled top at every corner (`clock-slew-top-fill`) | `make_signoff_10` |
| Views against sign-off port slack | within the stated tolerance | fails at the fill levels (listed in `signoff/pending`): 4 of 8 port checks of the partition (typical corner, by up to 0.033 ns) and 16 of 24 of the top (typical, and slow at the TAP ports, by up to 0.23 ns); the fast views, written without fill, pass | `make view-arcs` in `make_signoff_10` |
| Partition outline | 1,753.44 x 1,168.02 um (frozen) | 1,753.44 x 1,168.02 um | `make_signoff_10` |
| Top outline | 5,470.08 x 2,735.04 um (frozen) | 5,470.08 x 2,735.04 um; 12 tap landings on the locked points | `make_signoff_10` |
| Plain channels | at most 40 um | 40.0 um | `make channels-top` in `make_signoff_10` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` in `make_signoff_10` |
| Static IR drop at peak | top 1.2%, partition 0.4% | top 0.858% (VDD), 0.800% (VSS); partition 0.045% (VDD), 0.039% (VSS) | `make_signoff_10` |
| Static IR drop at 1.25 x peak | 2% for both levels together | 1.129% (VDD), 1.048% (VSS), of which the top 1.073% and 1.000% | `make grid-report` in `make_signoff_10` |
| Grid current at 1.25 x peak | under 70% of the DC limit | worst grid shape 22.0% of the limit (Metal1 follow-pin); worst tap landing (W2, VSS, 16 um) 37.7%; current density 53.9% of the bar at the top, 19.6% at the partition | `make grid-report`, `make em-top`, `make em-pfb` in `make_signoff_10` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` in `make_signoff_10` |
| Density, partition | the kit's density rules | every rule but TM2.c (TopMetal2 0%, listed in `signoff/pending`) | sign-off's drc in `make_signoff_10` |
| Density, top | the kit's density rules outside the keep-out | 50 markers, all in windows that overlap the keep-out; TopMetal2 53.44% over the die less the keep-out (window 52.09% to 54.57%) | `make density-top` in `make_signoff_10` |
| Peak power (workload) | | 293.99 mW, of which 59.64 mW per partition | `make_signoff_10` |
| DRC, LVS, antennas | clean | partition: drc clean but TM2.c, lvs and antennas clean; top: lvs finds no open or short and passes every macro's edge, antennas clean, drc and lvs open on the listed items that follow from the partition's TM2.c | `make_signoff_10` |
| Antenna ratio, only a real diode protects | the kit's ratio of 200 | no gate over 200 at either fill level | `make antenna-pfb`, `make antenna-top` in `make_signoff_10` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches on the filled top's netlist | `make scan-sim` in `make_signoff_10` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap pass on the filled top's netlist, `tdo_en` checked at 908 falling TCK edges in all 16 states; a stuck read bit in each SRAM is reported | `make netlist-sim`, `make sram-faults` in `make_signoff_10` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,994 samples (ECO sources, which the fill levels keep) | `make four-state` in `make_signoff_10` |
| Coverage | 90% lines and branches | partition 97.6% lines, 97.0% branches; top 98.4%, 97.3% | `make_signoff_10` |
| Mutants | the limits' bars | partition 26 of 30 (control 17 of 20), top 27 of 30 (17 of 20); survivors in `runs/mutants.rst` | `make_signoff_10` |
| Cells, partition | 71,000 ceiling (twice the corrected plan of 35,500) | 35,470 logic cells | `make_signoff_10` |

The partition was planned at 17,000 cells. Its first synthesis counted
about twice that, because the two FFTs hold radix-4 accumulators and a
double-buffered stage-2 input for two columns each, storage that the
estimate had not counted, so the plan was corrected at RTL freeze to
35,500 cells and the limits' ceiling to 71,000 (specification, section
10).

## Release 1.1

Release 1.1 added the TDO pad's enable `tdo_en` as an ECO level,
`bfn_top_eco`: a register, its decode of the two shift states, a wire
buffer and a port buffer on filler sites of the routed 1.0.1 top
(`runs/eco_tdo_en_1.rst`). Its RTL and bench patches stay in `eco/` and
are applied to the copy from which the top is now built. The ECO script
`eco/tdo_en.tcl` and its sign-off configuration run at commit 4af9bd7
(`make build-eco`, `signoff/bfn_top_eco.toml`). The new top no longer
needs them, so they are outside the build and CI.

## Release 1.2

Release 1.2 is described in `doc/release.rst` (specification, section
11). Two fill levels start from the frozen databases and ship:
`bfn_pfb_fill` from the 1.0.1 partition and `bfn_top_fill` from
the top (at release 1.2, `bfn_top_eco`), with `bfn_pfb_fill` as its partitions. Each adds spare
cells, a timing repair for the fill's capacitance, decaps on free row
sites, metal fill in the database and Activ and GatPoly fill in its GDS,
and the top narrows its TopMetal2 straps from 24 to 16 um (`flow/fill/`,
`make build-pfb-fill build-top-fill`). The fill levels list the same
design files as `bfn_pfb` and `bfn_top`, so their bench and mutants
are those levels' runs. `bfn_pfb` and `bfn_top` are still built and
signed off as their starts.

The measurements that set the fill are in `runs/fill_measure_1.rst`.
Sign-off's extraction leaves fill in the database out, so timing with
fill is the project's fill timing check (`make fill-timing`), and the
top's density is the project's density check (`make density-top`),
because three of the deck's windows lie wholly in the empty keep-out,
which the chip must fill where its process monitor stands (integration
notes, section 8). The figures of make_signoff_10 are in the table above. The top's density check passed (50 markers, all in windows over the keep-out; TopMetal2 53.44% over the die less the keep-out). The top's strict antenna check passed in 57 minutes (no gate over 200 without a diode).

The partition's TopMetal2 density (TM2.c) stays open in
`signoff/pending`, because that layer is the top's grid over the
partition, so `bfn_pfb_fill` is SIGNOFF OPEN. Sign-off takes a
partition's GDS as clean only from a passing run of the partition, so
`bfn_top_fill`'s drc flags the kit's SRAM layout inside the partitions and
its lvs cannot compare them (both pending), and the top is SIGNOFF OPEN
too. The view-arcs check fails at both fill levels, whose slow and
typical views see the fill while sign-off's slack does not (pending).
What was not run is listed in the release notes, section 6.

## Release 1.2.1

Release 1.2.1 is described in `doc/release.rst`. Each mend has a test that
fails on the copy without the mends (`make unmended-src`) and passes with
them (`runs/top_mends_1.rst`): a header at every cycle of slot 15 of
frame F + 1 in the bench's packets run, `make taps-sim` (the top at TAPS
6, 7 and 8 against the model) and `make crossing-sim` (the TAP's
qualified crossings under both resets in every phase of a handshake, with
TCK at 100, 200, 300 and 400 ns; `runs/top_mends_4.rst`). The figures of
the development runs are given in the following table.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off, `bfn_pfb` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top_mends_4 |
| Sign-off, `bfn_pfb_fill` | SIGNOFF PASS | SIGNOFF OPEN on TM2.c alone (listed), 30 checks passed | top_mends_4 |
| Sign-off, `bfn_top` | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded | top_mends_4 |
| Sign-off, `bfn_top_fill` | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 28 checks passed, lock, frozen (7 of 7) and goals (8 of 8) among them, figures recorded; open on drc metal1_pin_Offgrid (7,168 markers inside the partitions' SRAMs) and lvs inside/bfn_pfb, both listed, and levels | top_mends_4 |
| Setup and hold with the fill level's changes | slack >= 0 | filled top +0.179 ns setup, +0.107 ns hold (sign-off's extraction leaves the fill out) | sign-off of `bfn_top_fill` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | top +0.250 ns | sign-off of `bfn_top` |
| Hold, every corner | slack >= 0 | top +0.107 ns | sign-off of `bfn_top` |
| Static IR drop at peak | top 1.2% | top 0.692% (VDD), 0.646% (VSS); filled top 0.857% (VDD), 0.798% (VSS) on the narrowed straps | sign-off of `bfn_top` and `bfn_top_fill` |
| Peak power (workload) | | 293.31 mW | sign-off of `bfn_top` |
| Clock pin slew | at most 150 ps | top 62.6 ps typical; filled top 97, 63 and 43 ps at the slow, typical and fast corners, 0 of 3,415 register clock pins over 150 ps | sign-off, `make clock-slew-top-fill` |
| Filled top on the top's database | changes within the goals | 350 cells added, 7 resized, 5 moved, 0 removed, 135 nets rerouted (frozen 7 of 7) | top_mends_4 |
| Coverage, mutants of the top | 90%; the limits' bars | 98.2% lines, 97.2% branches; 27 of 30, control 17 of 20 | sign-off of `bfn_top` |
| Scan shift, 11 chains | every chain shifts | 36,453 scan flops, 4,273-cycle shift matches on the filled top's netlist | `make scan-sim` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap pass on the filled top's netlist | `make netlist-sim` |
| Fill timing and flat timing with fill | slack >= 0 | fill timing passes at both levels (top +0.174 ns setup, +0.084 ns hold with fill; setup first fails at 1.07 times the fill's capacitance); flat timing passes under Liberty 0.1.3 (top +0.179 / +0.054 ns) and in shift mode under both revisions, and fails in hold under 0.1.4 at one endpoint, -0.011 ns from `scan_in[4]` into `u_pfb2` (listed) | `make fill-timing`, `make flat-timing` |
| Static IR drop and grid current at 1.25 x peak | 2%; under 70% of the DC limit | 1.128% (VDD), 1.046% (VSS); current density 53.8% of the bar at the top | `make grid-report`, `make em-top` |
| TAPS 6, 7 and 8 | beam words of the model | all beam words equal the model at each TAPS | `make taps-sim` |
| Qualified TAP crossings under resets | stable under the qualifier | 0 violations in 17,536 points, TCK 100 to 400 ns, both resets at their minimum and longer (1,407 on the copy before the handshake mend) | `make crossing-sim` |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench vectors and compares
them, makes the patched copy (`make eco-src`), runs the bench, coverage and
mutants of both levels through `signoff`, runs the four-state Icarus
simulation, the SRAM probe runs, `taps-sim` and `crossing-sim` on the
patched RTL, takes
the partition through global placement with its floorplan and
placed-design checks, and runs `signoff --early` on both levels. For the
fill levels it runs lock and design, and `signoff --early` on the placed
partition and on the top's synthesized netlist. The function checks run
in two chains beside the flow.

    make signoff

rebuilds every level from its RTL to GDS: the partition, the top from
the patched copy, and the fill levels on the routed partition and top
(scripts/make_signoff.sh). It writes and checks the views of every level
that another level or the hand-off reads, runs `signoff` on all four
levels, and then the project's own checks on the fill levels, which ship:
the scan shift through all 11 chains, the BIST and TAP runs on the final
netlists, the four-state simulation, the SRAM probe runs, `taps-sim` and
`crossing-sim` on the patched RTL, flat timing across the hierarchy under
both Liberty revisions with the fill, the fill timing check at both
levels, the grid report and current density at 1.25 times peak on the
narrowed grid, the strict antenna ratios, TopMetal2 spacing (TM2.bR), the
plain channels, the column path, the clock arrival, the Liberty views
against their sign-off port slack, and the top's density check. The
floorplan check still runs on the placed 1.0.1 partition, since the fill
level has no placement stage. Independent levels are built and signed off
side by side. SIGNOFF_RECORD names the levels whose sign-off writes
`runs/signoff.csv` (`bfn_pfb`, `bfn_top`, `bfn_pfb_fill`, `bfn_top_fill`,
or `1` for all); a level not named is checked against the recorded
figures. The five-level run of release 1.2 took 7 h 27 min (02:36 to
10:03) from a clean clone (make_signoff_10), of which the filled top's
sign-off, which needs most of the machine's memory and runs alone, took
136 minutes. The four-level run has not yet been made from a clean
clone.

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
| `eco/` | patches applied to the copy of `rtl/`, `tb/` and `tests/`: `tdo_en` and its tests, the three mends of the top and their tests; SDC of `tdo_en`; the release 1.1 ECO script (not run) |
| `scripts/` | make signoff, own checks, hand-off collection, grid report, floorplan picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off record and layout pictures |
