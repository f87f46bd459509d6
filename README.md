# Lerma IOTLB

The Lerma IOTLB is a nested two-stage translation cache for one DMA cluster of a training accelerator. It
translates a guest's 48-bit virtual addresses through stage 1 (VA to IPA) and stage 2 (IPA to PA), answers hits
four cycles after acceptance at one per cycle, and resolves misses by nested table walks over a fabric read port
on its own clock. Configuration, invalidations and syncs arrive as packets on a command port. The block is one
hardened level, top module `iotlb`, on the ASAP7 kit with the routing stack cut to M1 to M7, at 900 MHz on
`clk_core` and 750 MHz on `clk_fab`, with ten SRAM macros (eight fakeram_256x128 and two fakeram7_64x256).

![Routed block, release 1.3 (run r26)](runs/pictures/r26_final.png)

This is release 1.3, built from commit 8d01ebc (run r26) on the RTL of 25f81c7. Its whole `signoff run`
(`signoff run signoff/iotlb.toml -j 14 --record`) ends **SIGNOFF PASS** (28 checks pass, 6 not applicable), and every
own check passes (`make own-checks`): timing is met in both modes at SS, TT and FF, no pin is over the slew or
capacitance limit, and the `clk_core` insertion delay is 342.5 ps at SS. r26 built the clock tree and every later
stage on 8 threads from r25's placement, whose stage inputs it shares (synthesis to placement were not run
again). `signoff run --release` was not run. The die outline set at RTL freeze is 280.368 x 190.080 um (53,292.3 um2).

## Targets against results

Every figure below comes from run r26 (commit 8d01ebc) unless the row names another run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Hit throughput | 900 M translations/s | hits_per_cycle 1.0, so 900.09 M/s | `signoff` bench and goals |
| Hit latency | at most 4 cycles | 4 cycles | `signoff` bench |
| Bench | every run passes | 16 of 16 items | `signoff` bench |
| Coverage | 90% of lines and branches | passes | `signoff` coverage |
| `clk_core` and `clk_fab` setup at SS | met | met in func and shift, worst +7.5 ps (TT +179.0, FF +246.9; shift +837.4 at SS, `scan_en` included) | `signoff` slack |
| Hold at SS, TT and FF | met | met in func and shift; worst +5.4 ps at FF, +13.9 ps at TT, +20.8 ps at SS | `signoff` slack |
| `clk_core` insertion delay | at most 350 ps | 342.5 ps at SS (r25: 352.4 ps) | `scripts/check_clock.tcl` |
| `clk_core` skew | at most 80 ps | 57.4 ps at SS | `scripts/check_clock.tcl` |
| Clock pin slew | 60 ps | passes | `signoff` clocks |
| Data slew and capacitance | 320 ps, 23.04 fF | passes at SS, TT and FF in both modes (r25: 2 pins over, worst 360.0 ps at SS) | `signoff` electrical |
| Final netlist against the RTL | matches | every item passes (7 of 44,461 points on random cycles) | `signoff` rtl |
| Static IR drop per rail | at most 3% | 1.08% on VDD (7.57 mV), 1.00% on VSS (7.00 mV), at 42.8 mW | `signoff` power and ir |
| DRC | clean | clean | `signoff` drc |
| LVS and routing | clean | clean | `signoff` lvs and routing |
| SLVT share | at most 28% | 3.8% | `scripts/check_slvt.tcl` |
| Grid tracks on M6 and M7 | at most 30% | 16.3% and 29.6% | `scripts/check_grid_tracks.tcl` |
| Cells | about 50,000 planned; at most 100,000 | passes (71,831 cells after synthesis) | `signoff` size |

The run records are in `runs/`. r07 (`runs/r07_frozen_rtl.rst`) is the last full pass on the frozen RTL, and r08
(`runs/r08_clock_tree.rst`) is the clock tree redesign on r07's placement. r09 to r11 (`runs/r09_own_tree.rst`)
are the full pass on the RTL after freeze with that tree. r12 to r16 (`runs/r12_port_hold_swaps.rst`) are the
run from an empty build folder with the port hold margin and the two-session threshold swaps. r17 to r20
(`runs/r17_slew_rtl_release.rst`) are the slew trials, the rtl check by stage and the run from an empty build
folder. r21 and r22 (`runs/r21_full_eco.rst`) are the full ECO, and r23 and r24 (`runs/r23_split_nets.rst`)
split the slow nets by location in it. r25 (`runs/r25_rtl_mends.rst`) lays out the RTL mends from an empty build
folder. r26 (`runs/r26_gate_leaves_slew_stage.rst`) lays out the smaller gate leaves, the ECO's touched route and
the slew stage from the clock tree on. fakeram's Liberty has a typical view only, so the macro timing at SS and FF
rests on it too.

## What is closed and what is open

Closed: the specification and interface chapters, the design review table, the Murphi models, the RTL (frozen
at dc2a28c, changed after freeze at dc74566 for the routed timing and electrical reports of r07, and at 25f81c7
for the faults R29 to R31: a table write racing a walk's lookup, a walk restarted with no request, and the
walk-cache fill way), the
testbench with its reference model, mutants and coverage in CI, the constraints by mode, synthesis, floorplan
with the frozen die outline, power grid, scan insertion and stitching, the project's own clock tree (gates at the
centre of at most 16 of their registers, levels by location, trunk from the southwest pin, balanced on global
routes; R34), global and detailed routing with no overflow and no violation, the post-route ECO (buffers and
sizing with only the changed nets routed again, then threshold swaps), the slew stage that judges slew,
capacitance and hold on the released routes and repairs what is over (R35), fill, GDS, hand-off views, the
integration and grid track notes from r26, and a whole sign-off run in both modes at every corner with timing
met, `scan_en` timed in the shift mode (R32) and `make signoff` failing when `signoff run` fails (R33).

Open:

- `signoff run --release` was not run on r26 (a second whole run, about 70 minutes), so the release bars are not
  yet recorded.
- CI takes about 39 minutes against the 20-minute aim (2,353 s in a local run of dde07a6), most of it the
  placement of the full-size block, which the bench, mutants and coverage now run beside.
- The rtl check failed inside the whole runs of r12 and r24 (2 outputs and 682 registers differing, registers
  left without a partner) while gatesim, equiv and lvs passed on the same netlists, and it passed alone on r12's
  databases and in the whole runs of r20, r21, r23, r25 and r26. Why is not known; r24's database was not kept.
  `make rtl-alone` runs the check by itself.

The project's own checks stand where `signoff` measures nothing: `scripts/check_clock.tcl` (insertion and skew),
`scripts/check_slvt.tcl`, `scripts/check_grid_tracks.tcl`, `scripts/check_gds_layers.py`,
`scripts/check_floorplan.tcl`, `make scan-sim` and `make reset-sim`. Each fails its bad case in `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Testbench `iotlb_tb` and the reference model package |
| `models/` | Behavioural models of the SRAM macros, and the Murphi models (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | Synthesis settings and the project's OpenROAD stages |
| `scripts/` | The seven-metal stack set-up and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, microarchitecture, verification, models, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The tools must be on the path: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off and is required. The ASAP7 platform
is used where it lies under `$FLOW_HOME/platforms/asap7`.

Make `build/` a link to a folder with room (for example under `/var/cache`) before the first run. Every stage is
rebuilt from the committed files, and a stage is redone only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants and coverage (on `CI_CHECK_CORES` threads, 6 by default) beside the flow through placement, `signoff run --early` on the placed database and the floorplan check with its self-test. `.ci/run` runs it. |
| `make bench` | `signoff run signoff/iotlb.toml --only lock,design,bench` |
| `make synth`, `make place`, `make ir` | Synthesis, floorplan to placement, and the IR estimate at placement |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make final` | Clock tree, global and detailed routing, fill and GDS |
| `make eco` | Post-route ECO in two stages: `5_2_eco_route` splits slow scan-enable and heavy nets into groups by location, repairs slew, capacitance, setup and hold with buffers and sizing on the extracted routes and routes again only the nets whose pins changed (`ECO_UNROUTE=all` routes every signal net again on the kept guides; `ECO_ROUTE=0` leaves the stage out); `5_2_eco` applies threshold swaps for setup and slew on the extracted result, every wire kept |
| `make slew` | Slew and capacitance on the released routes (`5_3_slew`, read by the final stage): extracts the swapped block and, when any pin is over its limit at any corner, repairs every net with buffers and sizing, routes again only the nets whose pins changed, and judges the result again, for up to `SLEW_ROUNDS` (2) rounds; a pin still over stops the stage |
| `make clock-levels` | Routed clock wire by layer and class, arrival by level, and the insertion budget split, from the final database and the slow SPEF |
| `make views` | LEF abstract, Liberty and SPEF at SS, TT and FF, netlist and SDC, in `build/iotlb/views` |
| `make signoff` | Every stage from synthesis to the views, the whole `signoff run`, then the own checks; it fails if `signoff run` fails (SIGNOFF FAIL or ERROR) or an own check fails; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` and `SIGNOFF_JOBS` sets its jobs |
| `make pictures` | Pictures of the final layout for the run records |
| `make handoff-figures` | Every measured figure of the integration notes and the grid track note, from a finished build and its sign-off reports, into `build/iotlb/reports/handoff_figures.txt`; `make handoff-figures-selftest` shows it stopping on a broken voltage map |
| `make scan-sim`, `make reset-sim`, `make reset-sim-netlist` | Scan-shift simulation of every chain, four-state reset simulation of the RTL and of the final netlist |
| `make model` | The Murphi models (needs Debian's `rumur`; not run in CI) |

Set `NUM_CORES` to pin the thread count; results repeat at a fixed count.
