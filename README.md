# PERCALE-CFR

PERCALE-CFR is a four-carrier digital up-converter with two stages of peak
cancellation crest factor reduction, for a base-station transmit ASIC on
sky130_fd_sc_hd. Four carriers of 16-bit I/Q at 10.42 Msps are interpolated
by two, mixed to their offsets by their own NCOs and summed into a
20.83 Msps composite. Two cancellation stages then subtract band-limited
pulses from the composite's peaks. The block runs at 83.33 MHz with seven
SRAMs, and is configured over a 25 MHz register ring.

![Routed block: seven SRAMs in two rows, signal wiring on met1 to met4 in the street between them](doc/layout.png)

The picture is the routed layout of run r07 (met1 to met4 and the SRAMs; the
met5 grid is hidden).

## Status

The block is **not signed off**. The first full pass to GDS (run r07, flow
of commit `2953d01`) ran the whole sign-off command in both modes at all
three corners: 27 checks passed, and electrical, antenna and record failed.
Run r08 (commit `f3f4d99`) buffered every SRAM pin and repaired after the
antenna diodes, leaving 73 slew misses at ss. The current flow (run r09,
commit `c8c77e0`) adds an ECO stage on the routed layout, which splits the
overloaded clock and data nets; 5 slew misses at ss remain. On r09's layout the sign-off
command ran every check except lock, design, bench, coverage, mutants, rtl,
DRC and LVS; DRC, LVS, the reset simulation and the cell-list check have not
run on it. The open items are listed in `signoff/pending`.

RTL freeze: the RTL, testbench and `design.json` are frozen as of commit
`be7efb6`, and the freeze is declared with run r07. The outline measured on
that layout is a die of 2,913.18 x 1,466.08 um and a core of
2,892.94 x 1,444.32 um. Later RTL changes need a reason from a report, a
review or a failing test.

Closed (runs r07 to r09):
- Timing in both modes at ss, tt and ff with extracted parasitics: worst
  setup +0.275 ns (func, ss), worst hold +0.065 ns (ff), TNS 0 (r09).
- Routing (0 router markers) and antennas (0) (r09); KLayout DRC (0) and LVS
  with the SRAMs as black boxes (r07); static IR drop 0.27% per rail, power
  105.1 mW (r09); clocks, constraints, exceptions, crossings in the
  functional mode, gate simulation from random starts, equivalence with
  synthesis and with the RTL (r07 to r09).
- Function and goals: 4 cycles per output, latency 1,161 cycles with zero
  spread, 24 cycles from peak to pulse; mutants 29 of 30 and 20 of 20;
  coverage 99.8% of lines and 99.0% of branches (now in CI).
- Scan: nine chains stitched by placement (8 on `clk` of at most 817
  flip-flops, 1 on `ring_clk` of 191); the project's shift simulation flushes
  every chain of the final databases of r07, r08 and r09.
- Every instance of r07's final netlist is on the production cell list.

Open:
- Electrical (r09): 5 pins over 0.5 ns of slew at ss (worst 0.589 ns), on the
  input nets of buffers that the ECO split; clock slew at tt is 144 ps
  against 150. The ECO's splits raised `clk` skew at ss from 0.58 to
  0.97 ns; the clock tree stage should build shorter level nets instead.
- DRC, LVS, the reset simulation, the cell-list check and the hand-off views
  have not run on r09's layout, and `make signoff` has not run as one
  command from a clean checkout since r07.
- `runs/signoff.csv` has no row yet.
- Requirement 4 (RC correlation) is not met: on r08, 38.4% of nets within
  10% against 90%, and 7 of 500 endpoints within 0.6 ns. The cause is the
  global-route estimate's wire from every pin to its gcell centre; with the
  fitted table and the Steiner estimate, re-estimation of r08 gives 57.6%
  and 500 of 500, and no per-layer table reaches 90% of nets (76% even on
  routed lengths). Requirement 5 (stage guard bands) is not met: bands of
  0.70, 0.35 and 0.25 ns are derived, not yet in the flow. See the r08 RC
  study in `runs/`.
- The shift mode is not searched by the sign-off command's crossing check
  (it reports that shift only shifts chains).
- The block is 72,303 cells against the planned 38,000 (r01).

## Targets and results

The table gives each target of the requirements against its measured
figure and the run that measured it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 12.0 ns, slack >= 0 | +0.275 ns, TNS 0, extracted | r09 |
| Hold at ff 1.95 V -40 C | slack >= 0 | +0.065 ns | r09 |
| Ring clock 25 MHz, scan shift 25 MHz | slack >= 0 | ring_clk +19.85 ns (r07), shift mode +5.29 ns setup at ss (r09) | r07, r09 |
| Latency | constant, at most 1,200 cycles | 1,161 cycles, spread 0 | r07 |
| Throughput | one sample every 4 cycles | 4 | r07 |
| Peak to first pulse sample | at most 24 cycles | 24, at 2, 3 and 4 generators | r07, bench |
| Size | 38,000 cells planned, ceiling 76,050 logic | 70,062 logic, 72,303 in all | r01 |
| Starting utilization | 46% | 46.00% at the floorplan, 52.4% routed | r08 |
| Outline | 2:1 | 2,892.94 x 1,444.32 um core (2.003) | r07 |
| Scan | full scan, chains by clock | 8 chains on `clk` of at most 817, 1 on `ring_clk` of 191, all flushed | r07 |
| Signal layers | met1 to met4 | met1 to met4, 0 router markers | r09 |
| Static IR drop | within 3% per rail | 0.27% on vccd1 and on vssd1 | r09 |
| DRC, LVS | clean | 0 DRC, LVS clean (not run on r08 or r09) | r07 |
| Antennas, electrical | clean | 0 antenna nets; 5 slew misses at ss | r09 |
| RC correlation | 90% of nets within 10%; slack within 5% of period | 38.4%; 7 of 500 | r08 |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow from synthesis through placement, the early sign-off of
the placed database, the model's own checks, the four-state reset
simulation, the floorplan check and the scan shift simulation of the placed
database. `make gds` builds the layout (its last stage, `make eco`, repairs slew and
hold on the routed database), `make views` the hand-off views (GDS,
abstract LEF, Liberty and SPEF at ss, tt and ff, each in its own session,
netlist and SDC) and `make signoff` the layout, the views, the project's own
checks on the final layout and the whole sign-off. `make rc-figures` gives
the RC fit, the RC correlation and the stage drift.

The project needs these tools on the path: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, halfband design, case generator |
| `tests/cases/` | generated stimulus and expected data |
| `sim/models/` | simulation models of the SRAMs and the clock gate |
| `flow/` | platform set-up, synthesis configuration, constraints, stage scripts |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
