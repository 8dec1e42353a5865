# PERCALE-CFR

PERCALE-CFR is a four-carrier digital up-converter with two stages of peak
cancellation crest factor reduction, for a base-station transmit ASIC on
sky130_fd_sc_hd. Four carriers of 16-bit I/Q at 10.42 Msps are interpolated
by two, mixed to their offsets by their own NCOs and summed into a
20.83 Msps composite. Two cancellation stages then subtract band-limited
pulses from the composite's peaks. The block runs at 83.33 MHz with seven
SRAMs, and is configured over a 25 MHz register ring.

![Routed block: seven SRAMs in two rows, signal wiring on met1 to met4 in the street between them](doc/layout.png)

The picture is the routed layout of run r11 (met1 to met4 and the SRAMs; the
met5 grid is hidden).

## Status

The block is **not signed off**. The sign-off run of the final layout
passed every check but two: electrical, with one SRAM output pin over its
own capacitance limit (79.5 fF against 27.6 fF, on the pending list), and
the record check, which failed only on a stale pending row that the run's
own record made obsolete (the row is now removed). A second full run without `--record`, to check the record against the
written row, had not finished its DRC and record checks when this was
written, so its verdict is not recorded (`runs/r11_signed.rst`, section 5).

The design has two pulse generators per stage, the count that the sizing
rule gives once synthesis has counted the block. Its RTL and outline were
frozen at commit `63d3b05`: 62,102 logic cells (64,145 in all), a die of
2,874.08 x 1,447.04 um (4.159 mm2) and a core of 2,853.84 x 1,425.28 um.
Run r11 (commits `7d58100`, `5307392` and `0336e32`, on r10's placement)
took the layout to GDS, and the figures below come from its sign-off run
(`runs/r11_signed.rst`).

Closed on run r11:
- Timing in both modes at ss, tt and ff on the extracted layout: setup
  +0.450 ns at ss on `clk` (TNS 0), hold +0.073 ns at ff, `ring_clk` setup
  +19.5 ns and hold +0.187 ns; worst paths per mode and corner in
  `runs/reports/r11_worst_paths.txt`.
- Stage guard bands (requirement 5): placement +0.746 ns against 0.70,
  clock tree +0.591 against 0.35, global route and antenna +0.444 against
  0.25; the worst slack dropped 0.295, 0.141 and -0.007 ns from those stages
  to the extracted layout (specification section 11.2).
- Production cells (requirement 3): every one of the 115,122 instances of
  the signed netlist is on the production list.
- DRC, LVS, antennas, placement, grid, IR drop (0.28% on vccd1, 0.27% on
  vssd1), power, equivalence, crossings, gate-level simulation, bench,
  coverage and mutants as listed in the sign-off run.
- Own checks on the final layout: scan shift through all nine chains (6,262
  flip-flops), four-state reset simulation of the signed netlist, floorplan
  check (utilization 46.00% at the floorplan, 52.30% placed), the bench at
  3 and 4 generators.
- Function and goals at two generators: 4 cycles per output, latency 1,161
  cycles with zero spread, 24 cycles from peak to pulse.

Open:
- Electrical: `dout0[13]` of the second stage's first pulse table drives
  79.5 fF at ss against the SRAM view's 27.6 fF. Its buffer stands 10 um
  from the pin, but global route took the net 357 um round the SRAM's north
  edge (`runs/r11_signed.rst`, section 4).
- Requirement 4 (RC correlation): 72.6% of nets within 10% as whole nets,
  56.0% wire only, against 90%, after three recorded attempts
  (`runs/r10_rc_attempts.rst`); the slack figure is met (500 of 500 within
  0.6 ns).
- Clock skew of `clk`: 0.727 ns at ss and 0.301 ns at ff extracted, against
  the specification's 0.50 and 0.25 ns (section 11.3); timing and hold are
  met with it.
- Release 1.0 and `signoff run --release` are not done, since the release
  bars allow no open item.
- The shift mode is not searched by the sign-off command's crossing check
  (it reports that shift only shifts chains).

Record of the three-generator design (runs r07 to r09) is kept in `runs/`.

## Targets and results

The table gives each target of the requirements against its measured
figure, with the run and commit that measured it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 12.0 ns, slack >= 0 | +0.450 ns extracted, TNS 0 | r11, `0336e32` |
| Hold at ff 1.95 V -40 C | slack >= 0 | +0.073 ns on `clk`, +0.187 ns on `ring_clk` | r11, `0336e32` |
| Ring clock 25 MHz, scan shift 25 MHz | slack >= 0 | ring_clk +19.5 ns; shift mode clk +14.7 ns at ss | r11, `0336e32` |
| Latency | constant, at most 1,200 cycles | 1,161 cycles, spread 0 | r10 bench, `6f7b24c` |
| Throughput | one sample every 4 cycles | 4 | r10 bench, `6f7b24c` |
| Peak to first pulse sample | at most 24 cycles | 24, at 2, 3 and 4 generators | r10 bench, `6f7b24c`; r11 own checks |
| Size | 38,000 cells planned, ceiling 76,050 logic | 62,102 logic, 64,145 in all at synthesis; 64,529 logic in the signed netlist | r10 `63d3b05`; r11 |
| Starting utilization | 46% | 46.00% at the floorplan, 52.30% placed | r11, `0336e32` |
| Outline | 2:1, die at most 4.271 mm2 | 2,853.84 x 1,425.28 um core (2.002), die 4.159 mm2 | r10, `63d3b05` |
| Scan | full scan, chains by clock | 8 chains on `clk` of at most 759, 1 on `ring_clk` of 191, all flushed on the final layout | r11, `0336e32` |
| Clock skew (specification) | 0.50 ns at ss, 0.25 ns at ff | 0.727 and 0.301 ns extracted (missed) | r11, `7d58100` |
| Stage guard bands | placement 0.70, tree 0.35, global route 0.25 ns | +0.746, +0.591, +0.444; drop to extracted 0.295, 0.141, -0.007 | r11, `5307392` |
| Signal layers | met1 to met4 | met1 to met4, global route without overflow | r11, `5307392` |
| Static IR drop | within 3% per rail | 0.28% on vccd1, 0.27% on vssd1 | r11, `0336e32` |
| DRC, LVS | clean | DRC clean, LVS clean | r11, `0336e32` |
| Antennas, electrical | clean | 0 antenna violations; 1 SRAM output pin over its own capacitance limit | r11, `0336e32` |
| RC correlation | 90% of nets within 10%; slack within 5% of period | 72.6% whole net, 56.0% wire only (missed); 500 of 500 endpoints within 0.6 ns | r11, `6d3c593` |
| Production cells | all on the production list | 115,122 of 115,122 | r11, `0336e32` |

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
netlist and SDC), `make check-views` loads them into a fresh session and
compares the timing models with the netlist and SPEF at the ports (run
r11, record `r11_views`), and `make signoff` the layout, the views, the project's own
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
