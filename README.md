# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![routed top level, run top_eco_7](runs/top_final.png)

The design is **not signed off**. The partition `bfn_pfb` gives SIGNOFF
PASS (run pfb_signoff_3). The top `bfn_top` is routed to GDS with its ECO
stage and passes every check of the command but one, among them DRC, LVS,
timing in every mode and corner, clocks, IR drop and the levels check. Its
one miss is the slew at two BIST address pins of the output corner-turn
SRAM, 0.700 ns against 0.595 ns (run top_signoff_6). The open items are
listed in `signoff/pending`. The RTL is frozen at commit 2422d2c.

## Targets and results

The targets of the specification are compared with the latest results in
the following table. Each figure names the run that made it (`runs/`).
Power and IR drop come from sign-off's own analysis of the workload run at
the slow corner, with the kit's SRAM Liberty views.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `pfb_signoff_3` |
| Sign-off, top | SIGNOFF PASS | FAIL on two SRAM pin slews only (0.700 ns against 0.595 ns); every other check passes | `top_signoff_6` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.269 ns, top +0.363 ns | `pfb_signoff_3`, `top_signoff_6` |
| Hold, slow and fast corners | slack >= 0 | partition +0.008 ns, top +0.075 ns | `pfb_signoff_3`, `top_signoff_6` |
| Flat timing across the hierarchy (layout `top_eco_6`) | slack >= 0 | FAIL: setup -0.017 ns at 4 MAC endpoints inside the partitions; hold -0.115 ns (fast) at scan_out[9] and -0.02 ns at partition SRAM BIST addresses; 5 unconstrained endpoints in shift mode | `make flat-timing` on `top_signoff_5` |
| Clock pin slew, typical | at most 150 ps | partition 77.7 ps, top 138.5 ps (155.8 ps on the layout before) | `pfb_signoff_3`, `top_signoff_6`, `top_signoff_5` |
| Partition outline | 3:2 at 53% | 1,753.44 x 1,168.02 um, 3:2; floorplan check passes | `pfb_place_10` |
| Top outline | 2:1, keep-out one ninth in the north-east | 5,470.08 x 2,735.04 um | `top_place_6` |
| Plain channels | at most 40 um | 39.84 um | `make channels-top` on `top_eco_7` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` on `top_eco_7` |
| Static IR drop at peak | top 1.2%, partition 0.4% | top 0.70% (VDD), 0.65% (VSS); partition 0.038% | `top_signoff_6`, `pfb_signoff_3` |
| Grid current at 1.25 x peak | under 70% of the DC limit | top 51.6% of the bar (tap S3), partition 17.1% (Metal1 rail) | `make em-top` on `top_signoff_6`, `make em-pfb` on `pfb_signoff_3` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` on `top_eco_7` |
| Peak power (workload) | | 303.4 mW, 58.66 mW per partition | `top_signoff_6`, `pfb_signoff_3` |
| DRC, LVS, antennas | clean | clean at both levels (the top without the kit's extra rules, which the partition passes) | `pfb_signoff_3`, `top_signoff_6` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches | `make scan-sim` on `top_eco_6` (not yet on `top_eco_7`) |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap runs pass on the netlists | `make netlist-sim` on `top_eco_6` (not yet on `top_eco_7`); gatesim of `top_signoff_6` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,194 samples | `make four-state` |
| Coverage | 90% lines and branches | top 98.2% lines, 95.9% branches; partition 97.6%, 96.9% | `top_signoff_6`, `pfb_signoff_3` |
| Mutants | the limits' bars | 26 of 30 all, 17 of 20 control at each level; survivors in `runs/mutants.rst` | `top_signoff_6`, `pfb_signoff_3` |
| Cells, partition | 17,000 planned, 34,000 ceiling | 35,524 logic cells (over the ceiling; the size check passes) | `pfb_place_10` |
| Cells, top logic | 12,000 planned, 24,000 ceiling | 18,112 | `top_signoff_6` |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, regenerates the bench vectors and compares
them, runs the bench, coverage and mutants through `signoff`, runs the
four-state Icarus simulation, takes the partition through global placement
with its floorplan and placed-design checks, and runs `signoff --early` on
both levels.

    make signoff

rebuilds both levels from their RTL to GDS (the top with its ECO stage),
writes the partition's views and the top's abstract and Liberty, runs
`signoff` on each level and then the project's own checks: floorplan and
scan targets, four-state simulation, the 4-cycle column path, flat timing
across the hierarchy, the scan shift through all 11 chains, the BIST and
TAP runs on the final netlists, current density on sign-off's IR solution
at both levels, TopMetal2 spacing (TM2.bR) and the plain channels. It takes
hours and runs outside CI. It has not yet been run from a clean checkout in one invocation. The
figures above come from the same targets run stage by stage at the commits
of their run records.

Other targets are listed by `make help`. The flows write into `build/`.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit with its SRAM macros.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, top floorplan |
| `model/` | bit-exact reference model and its self-test |
| `rtl/` | Verilog: `lib/` wrappers, `pfb/` partition, `top/` top level |
| `tb/` | top-level testbench, four-state and scan shift benches |
| `tests/` | case generator and its generated vectors |
| `flow/` | constraints and flow hooks by level, the top's ECO stage |
| `scripts/` | own checks: floorplan, channels, column path, flat timing, scan shift, netlist simulation, four-state simulation, current density, TM2.bR spacing |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off record and layout pictures |
