# jijiga-bfn

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna, in IHP SG13G2 at 138.24 MHz. It splits each column's 10 MHz
carrier (12-bit I/Q, 15.36 Msps) into 16 subbands with a polyphase analysis
bank, forms eight fixed beams with an 8-point spatial FFT per subband,
removes beam squint with a per-beam, per-subband twiddle, and rebuilds each
beam with a polyphase synthesis bank. The top level `bfn_top` holds four
placements of the hardened partition `bfn_pfb` and 15 SRAMs in all.

![routed top level, run top_eco_9](runs/top_final.png)

Both levels give SIGNOFF PASS: the partition `bfn_pfb` in run
pfb_signoff_3 and the top `bfn_top` in run top_signoff_8, every check of
the command in every mode and corner. The project's own checks pass on the
same layouts, among them flat timing across the hierarchy and the scan,
BIST and TAP simulations of the final netlists, except a stricter antenna
check than the kit's, which finds 9 nets over the ratio of 200. The items
still open are listed in `signoff/pending`. The RTL is frozen at commit
2422d2c.

## Targets and results

The targets of the specification are compared with the latest results in
the following table. Each figure names the run that made it (`runs/`).
Power and IR drop come from sign-off's own analysis of the workload run at
the slow corner, with the kit's SRAM Liberty views.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 beam samples every 9 cycles | 9.00 cycles per beam set | bench `workload` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `pfb_signoff_3` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top_signoff_8` |
| Setup, slow corner, 7.233 ns, every mode | slack >= 0 | partition +0.269 ns, top +0.369 ns | `pfb_signoff_3`, `top_signoff_8` |
| Hold, slow and fast corners | slack >= 0 | partition +0.008 ns, top +0.080 ns | `pfb_signoff_3`, `top_signoff_8` |
| Flat timing across the hierarchy, 2 corners, 3 modes | slack >= 0 | setup +0.212 ns (slow, scan_out[3] in func), hold +0.012 ns (fast) | `make flat-timing` on `top_signoff_8`, `pfb_signoff_3` |
| Clock pin slew, typical | at most 150 ps | partition 77.7 ps, top 138.4 ps | `pfb_signoff_3`, `top_signoff_8` |
| Partition outline | 3:2 at 53% | 1,753.44 x 1,168.02 um, 3:2; floorplan check passes | `pfb_place_10` |
| Top outline | 2:1, keep-out one ninth in the north-east | 5,470.08 x 2,735.04 um | `top_place_6` |
| Plain channels | at most 40 um | 39.84 um | `make channels-top` on `top_eco_9` |
| Column pin to partition | 4 cycles | 4 flops on every path, 208 pins to 192 register bits | `make column-path` on `top_eco_9` |
| Static IR drop at peak | top 1.2%, partition 0.4% | top 0.70%, partition 0.038% | `top_signoff_8`, `pfb_signoff_3` |
| Grid current at 1.25 x peak | under 70% of the DC limit | top 51.6% of the bar (tap S3), partition 17.1% (Metal1 rail) | `make em-top` on `top_signoff_8`, `make em-pfb` on `pfb_signoff_3` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make tm2-top` on `top_eco_9` |
| Peak power (workload) | | 303.3 mW, 58.66 mW per partition | `top_signoff_8`, `pfb_signoff_3` |
| DRC, LVS, antennas | clean | clean at both levels (the top without the kit's extra rules, which the partition passes) | `pfb_signoff_3`, `top_signoff_8` |
| Antenna ratio, no credit for a driver joined only by a higher metal | the kit's ratio of 200 | FAIL: 9 nets without a diode, 200.2 to 236.0 (7 inside the partition, 2 at SRAM inputs of the top) | `make antenna-top` on `top_eco_9` |
| Scan shift, 11 chains | every chain shifts | 36,450 scan flops, 4,273-cycle shift matches | `make scan-sim` on `top_eco_9` |
| Memory BIST on 15 SRAMs, TAP | passes on the final netlist | bist and tap runs pass on the netlists | `make netlist-sim` on `top_eco_9`; gatesim of `top_signoff_8` |
| No control output unknown after reset | four-state simulation | 0 unknown values in 130,194 samples | `make four-state` |
| Coverage | 90% lines and branches | top 98.2% lines, 95.9% branches; partition 97.6%, 96.9% | `top_signoff_8`, `pfb_signoff_3` |
| Mutants | the limits' bars | 26 of 30 all, 17 of 20 control at each level; survivors in `runs/mutants.rst` | `top_signoff_8`, `pfb_signoff_3` |
| Cells, partition | 17,000 planned, 34,000 ceiling | 35,524 logic cells (over the ceiling; the size check passes) | `pfb_place_10` |
| Cells, top logic | 12,000 planned, 24,000 ceiling | 18,112 | `top_signoff_8` |
| Rebuild from a clean checkout | `make signoff` | partition SIGNOFF PASS; top FAIL on clocks (209.9 ps) and record; 10 of 10 own checks pass | `make_signoff_1` at deeb34d |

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
at both levels, TopMetal2 spacing (TM2.bR), the plain channels and the
strict antenna ratios. It takes hours and runs outside CI.

Its last run was made from a clean checkout of commit deeb34d in one
invocation with an empty HOME (run make_signoff_1). The rebuilt partition
gives SIGNOFF PASS (setup +0.221 ns, hold +0.027 ns). The rebuilt top
differs from the one signed off above and fails two checks: clocks, with
11 register clock pins at up to 209.9 ps at the typical corner against
150 ps, and record, whose figures belong to another layout. Its setup is
+0.313 ns and its hold +0.069 ns. All ten own checks of that commit passed
on the rebuild, among them flat timing (setup +0.246 ns, hold +0.030 ns),
the scan shift and the netlist BIST and TAP runs. The run took 3 hours 25
minutes at 8 threads and ended with exit status 2 for the top's sign-off.

The slew stage of the ECO now also repairs register clock pins (commit
11e54e0). On that rebuild's routed top it brought the worst clock pin to
121.9 ps, and clocks, slack, electrical and routing passed in a partial
run (`runs/top_eco.rst`). On the signed-off top it finds nothing to repair.
A whole `make signoff` at that commit has not been run. The figures in the
table above come from the same targets run stage by stage.

Other targets are listed by `make help`. The flows write into `build/`.

The sign-off modes' SDC sets no clock slew limit, so there is no own check
of clock slew by corner and mode. Sign-off's clocks check holds every clock
pin to 150 ps at the typical corner. Flat timing reads the Liberty views
that the flow and sign-off read, which are the platform's copy of the
kit's standard cells (revision 0.1.3). The kit's own later revision
(0.1.4) reads a partition's MAC path 0.29 ns slower at the slow corner, and
the partition would miss setup there by 0.018 ns. Each own check of the
rebuild was run once on a broken input and failed (`runs/own_checks.rst`).
The strict antenna check, added later, fails on the design itself.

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
| `scripts/` | own checks: floorplan, channels, column path, flat timing, scan shift, netlist simulation, four-state simulation, current density, TM2.bR spacing, strict antenna ratios |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off record and layout pictures |
