# margao-etm

margao-etm is the envelope tracking modulator of one 5G transmit chain. It
computes the envelope of the transmit I/Q stream, shapes it through a
programmable table, interpolates it to 2.2 GS/s and turns it into 62
switch-stage enables for the supply modulator through a fourth-order
noise-shaping requantizer and data-weighted averaging. The same I/Q leaves
towards the RF DAC path, delayed by the envelope latency plus a programmed 0 to
511 samples. It is one flat ASAP7 hard macro at 1.1 GHz with an AHB-Lite slave
on the 400 MHz fabric clock.

![placed layout](runs/4_place.png)

The block is **not signed off**. The design is complete at full size and placed;
clock tree, routing, GDS and the full sign-off run are the next work.

## Targets

Figures are from the runs named, at commit 1d07bed unless stated.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps | placed WNS -15.6 ps, TNS -84 ps (ideal clocks) | `make place`, [trial placement](runs/trial_placement.rst) |
| hold at FF | met | not measured yet (before the clock tree) | |
| envelope latency | at most 36, equal after every reset | 32 in every run and segment | `signoff --only bench` |
| throughput | 1 sample and 2 codes a cycle | 1.000 and 2.000 | bench `test=workload` |
| I/Q delay | L + D exactly | exact at D = 0, 1, 3, 4, 255, 511 and across live changes | bench `test=align`, `test=delay_change` |
| bit-exact codes and I/Q | against the model | 11 of 11 runs pass | `signoff --only bench` |
| size | about 50,000 placed cells | 47,742 before clock tree and scan stitching | `make place` |
| outline | 2:1 from 54% utilization | core 164.16 x 82.08 um, 53.8% | `make place` |
| SLVT share | at most 25% of cells | 14.0% placed | `make place` |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants` |
| signals on M1 to M7, IR drop at most 3% | | not measured yet | |

## Using it

You need the tools of this machine on the path: `signoff` (the sign-off
tool, which judges every result), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

```sh
make ci
```

It checks the model and that the vectors in `tests/cases` are its output,
runs `signoff run signoff/margao_etm.toml --only lock,design,bench,coverage,mutants`,
takes the design through placement (`make place`, which fails on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an open supply pin), holds the placed database to the floorplan and scan
targets (`make check-floorplan`) and runs `signoff run --early` on it.

Other targets: `make synth`, `floorplan`, `pdn`, `place`; `FD_TAPS` and
`THREADS` (default 8) are make variables. Build output goes to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | own behavioural models of the two SRAM kinds |
| `tb/` | the self-checking top-level testbench |
| `model/` | the NumPy reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts by stage, and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, run records, report excerpts and pictures |

## Closed and open

Closed: specification, interface and review table; model and vectors; full
RTL at `FD_TAPS` = 4; testbench with all review findings R1 to R10 and the
second review's cases covered where a port can show them; constraints for both
modes; flow through placement with placed setup within 5% of the period.

Open:
- Clock tree, scan stitching, routing, GDS and the complete sign-off run.
- The CORDIC iteration paths miss 909 ps by up to 15.6 ps after placement.
- The configuration registers are enable flip-flops on the free clock; the
  planned clock gate on them is not built.
- Three mutants survive that no port can show: a CORDIC bit that no input
  reaches, the core's command-word copy enable (the guard keeps the bus quiet
  past any command), and the datapath clock-gate enable (power only). The
  reasons are in `doc/verification.rst`.
- No full sign-off run has been made yet, so `signoff/pending` does not exist;
  R10 is covered only once the routed database is timed.
