# Lerma IOTLB

The Lerma IOTLB is a nested two-stage translation cache for one DMA cluster of a training accelerator. It
translates a guest's 48-bit virtual addresses through stage 1 (VA to IPA) and stage 2 (IPA to PA), answers hits
four cycles after acceptance at one per cycle, and resolves misses by nested table walks over a fabric read port
on its own clock. Configuration, invalidations and syncs arrive as packets on a command port. The block is one
hardened level, top module `iotlb`, on the ASAP7 kit with the routing stack cut to M1 to M7, at 900 MHz on
`clk_core` and 750 MHz on `clk_fab`, with ten SRAM macros (eight fakeram_256x128 and two fakeram7_64x256).

![Routed block, run r20](runs/pictures/r20_final.png)

The block is **not signed off**, and release 1.0 has not been made. The RTL after freeze (commit dc74566) has
been taken from an empty build folder through every stage to a routed GDS, hand-off views, a whole `signoff run`
in both modes at SS, TT and FF, and the project's own checks (run r20: synthesis to global route at d77c1a7,
detailed route onwards at 82be539, a clean checkout beside the locked limits, `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`). r20's whole run passes 26 checks, among them slack (every timing item in both modes at
every corner), lvs, routing, parasitics, drc, mutants and gatesim. rtl passed every item and failed only on a
stale pending row, since removed. Electrical is open on 34 slew misses at SS (worst 350.1 ps, limit 320 ps), on
the pending list. r20's own checks pass (rerun on its build folder after the session that started them ended). The die outline set
at RTL freeze is 280.368 x 190.080 um (53,292.3 um2).

## Targets against results

| Target | Limit | Result | Source |
|---|---|---|---|
| Hit throughput | 900 M translations/s | hits_per_cycle 1.0, so 900.09 M/s | `signoff` bench and goals, r12 |
| Hit latency | at most 4 cycles | 4 cycles | `signoff` bench, r12 |
| Bench | every run passes | 16 of 16 items | `signoff` bench, r12 |
| Coverage | 90% of lines and branches | passes | `signoff` coverage, r12 |
| `clk_core` and `clk_fab` setup at SS | met | met in func and shift, worst +4.1 ps | `signoff` slack, r20 |
| Hold at SS, TT and FF | met | met; worst +1.1 ps at FF, +6.6 ps at TT | `signoff` slack, r20 |
| `clk_core` insertion delay | at most 350 ps | 337.4 ps at SS | `scripts/check_clock.tcl` in `make own-checks`, r20 |
| `clk_core` skew | at most 80 ps | 48.3 ps at SS | `scripts/check_clock.tcl`, r20 |
| Clock pin slew | 60 ps | passes | `signoff` clocks, r12 |
| Data slew and capacitance | 320 ps, 23.04 fF | 34 pins over at SS (worst 350.1 ps), 9 at TT, 18 at FF; capacitance passes | `signoff` electrical, r20 |
| Final netlist against the RTL | matches | every item passes (7 of 44,449 points on random cycles) | `signoff` rtl, r20 |
| Static IR drop per rail | at most 3% | 1.05% worst rail (7.3 mV), at 42.9 mW | `signoff` power and ir, r20 |
| DRC | clean | clean | `signoff` drc, r20 |
| LVS and routing | clean | clean | `signoff` lvs and routing, r20 |
| Cells | about 50,000 planned; at most 100,000 | passes (71,463 cells after synthesis) | `signoff` size, r12 |

The run records are in `runs/`: r07 (`runs/r07_frozen_rtl.rst`) is the last full pass on the frozen RTL, r08
(`runs/r08_clock_tree.rst`) the clock tree redesign on r07's placement, r09 to r11 (`runs/r09_own_tree.rst`)
the full pass on the RTL after freeze with that tree, r17 to r20 (`runs/r17_slew_rtl_release.rst`) the slew trials, the rtl check by stage and the run from an empty build folder at 82be539, and r12 to r16 (`runs/r12_port_hold_swaps.rst`) the run
from an empty build folder with the port hold margin and the two-session threshold swaps, and the trials
beside it. fakeram's Liberty has a typical view only, so the macro timing at SS and FF rests on it too.

## What is closed and what is open

Closed: the specification and interface chapters, the design review table, the Murphi models, the RTL (frozen
at dc2a28c and changed after freeze at dc74566 for the routed timing and electrical reports of r07), the
testbench with its reference model, mutants and coverage in CI, the constraints by mode, synthesis, floorplan
with the frozen die outline, power grid, scan insertion and stitching, the project's own clock tree (gates at the
centre of their registers, levels by location, trunk from the southwest pin, balanced on global routes), global
and detailed routing with no overflow and no violation, the post-route ECO by threshold swaps applied in a
session of their own, fill, GDS, hand-off views, and a whole sign-off run in both modes at every corner with
timing met.

Open:

- Slew (`signoff/pending`): r20 has 34 pins over at SS after the ECO's 19 driver swaps (r18), bound by long
  wires. Earlier: slew on clock-gate SE pins and test_mode's loads. The global-route stage's incremental
  reroutes after repair left those nets with long detours, which the detailed router follows. The stage now
  routes the whole block afresh after its repairs (commit 9e992bd): routed (r16, electrical and slack only),
  the worst miss falls to 366.1 ps but 51 pins at SS stay over the limit, by at most 46 ps, with timing met.
- The rtl check failed inside r12's whole run but passes alone on every database of r12, and passed in r20's
  whole run (r19, r20); why r12's run failed is not known. `make rtl-alone` runs it by itself.
- The full ECO (`ECO_MOVES=all`, buffers and rerouting) does not route: its detailed route stops on DRT-1231 on
  pins of nets it did not touch (r14). The default ECO makes threshold swaps only.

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
| `make ci` | The test command: bench, mutants, coverage, flow through placement, `signoff run --early` on the placed database, and the floorplan check with its self-test. `.ci/run` runs it. |
| `make bench` | `signoff run signoff/iotlb.toml --only lock,design,bench` |
| `make synth`, `make place`, `make ir` | Synthesis, floorplan to placement, and the IR estimate at placement |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make final` | Clock tree, global and detailed routing, fill and GDS |
| `make eco` | Post-route ECO on the routed block: extraction in a session of its own, then threshold swaps for setup (`ECO_MOVES=vt_swap`, the default), listed in one session and applied to the routed block in a second, or repair with buffers and rerouting (`ECO_MOVES=all`, which does not route on this block, r14) |
| `make clock-levels` | Routed clock wire by layer and class, arrival by level, and the insertion budget split, from the final database and the slow SPEF |
| `make views` | LEF abstract, Liberty and SPEF at SS, TT and FF, netlist and SDC, in `build/iotlb/views` |
| `make signoff` | Every stage from synthesis to the views, the whole `signoff run`, then the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make pictures` | Pictures of the final layout for the run records |
| `make handoff-figures` | Every measured figure of the integration notes and the grid track note, from a finished build and its sign-off reports, into `build/iotlb/reports/handoff_figures.txt`; `make handoff-figures-selftest` shows it stopping on a broken voltage map |
| `make scan-sim`, `make reset-sim`, `make reset-sim-netlist` | Scan-shift simulation of every chain, four-state reset simulation of the RTL and of the final netlist |
| `make model` | The Murphi models (needs Debian's `rumur`; not run in CI) |

Set `NUM_CORES` to pin the thread count; results repeat at a fixed count.
