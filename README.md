# margao-etm

margao-etm is the envelope tracking modulator of one 5G transmit chain. It
computes the envelope of the transmit I/Q stream, shapes it through a
programmable table, interpolates it to 2.2 GS/s and turns it into 62
switch-stage enables for the supply modulator through a fourth-order
noise-shaping requantizer and data-weighted averaging. The same I/Q leaves
towards the RF DAC path, delayed by the envelope latency plus a programmed 0 to
511 samples. It is one flat ASAP7 hard macro at 1.1 GHz with an AHB-Lite slave
on the 400 MHz fabric clock.

![routed layout](runs/6_final.png)

The block is **not signed off**. It has been taken through GDS and the
complete sign-off run. Setup is met at every corner; hold misses by 2.0 ps on
one SRAM address pin, the scan enable is unbuffered in the routed database,
and the IR drop item stands open on a limit that counts more SRAM power than
the requirements do. The RTL is frozen at commit 455807f.

## Targets

Layout figures are from the sign-off run on the second routed database
(`signoff run signoff/margao_etm.toml --record`, flow of commit 1ea5e84
before its scan-enable pass, recorded in `runs/signoff.csv`); bench figures
hold for every commit since 455807f.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps | setup slack +6.2 ps (TT +228.5, FF +311.5) | sign-off `slack`, [record](runs/second_signoff.rst) |
| hold at FF (and TT, SS) | met | -2.0 ps at FF on 1 of 9,359 endpoints; +9.4 ps at TT, +20.0 ps at SS | sign-off `slack` |
| envelope latency | at most 36, equal after every reset | 32 in every run and segment | sign-off `bench` |
| throughput | 1 sample and 2 codes a cycle | 1.000 and 2.000 | bench `test=workload` |
| I/Q delay | L + D exactly | exact at D = 0, 1, 3, 4, 255, 511 and across live changes | bench `test=align`, `test=delay_change` |
| bit-exact codes and I/Q | against the model | 11 of 11 runs pass on RTL and both netlists | sign-off `bench`, `gatesim` |
| size | about 50,000 placed cells | 55,095 placed (45,023 logic cells, the rest hold and clock buffers) | sign-off `placement`, `make size-check` |
| outline | 2:1 from 54% utilization | core 164.16 x 82.08 um at 53.8% | [specification](doc/specification.rst), `make check-floorplan` |
| SLVT share | at most 25% of cells | 13.3% | `make loop-vt-check` |
| modulator loop slack | reported | +210.9 ps at SS | `make loop-vt-check` |
| signals on M1 to M7 | | M2 to M7 used, none above | sign-off `routing` |
| static IR drop | at most 3% per rail | 2.07% at the worst standard cell, 3.73% at a delay RAM pin (see below) | sign-off `ir` |
| clock slew at TT | at most 60 ps | 30.4 ps | sign-off `clocks` |
| slew, capacitance | Liberty and SDC limits | 4,559 scan enable pins over (43 ns) | sign-off `electrical` |
| power (workload, TT) | | 55.2 mW | sign-off `power` |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off `mutants` |
| DRC, LVS | clean | no marker beyond the stock rules; LVS clean | sign-off `drc`, `lvs` |

Figures that rest on the SRAMs' typical-only views (their paths, power and IR
drop) are estimates. The first routed database (flow of commit 80100aa) is
recorded in `runs/first_signoff.rst`.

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
targets (`make check-floorplan`), checks the reset retiming
(`make check-reset`) and runs `signoff run --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS (about two
hours on 8 threads), runs the complete sign-off and then the own checks:
`xcheck-rtl` and `xcheck-netlist` (four-state reset simulation in Icarus),
`scan-check` (a pattern flushed through all eight chains of the final
netlist), `loop-vt-check` (loop slack and SLVT share), `size-check` (placed
cells and utilization) and `check-reset`. Stage targets: `synth`,
`floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `final`, `gds`.
`FD_TAPS` and `THREADS` (default 8) are make variables.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | own behavioural models of the two SRAM kinds |
| `tb/` | the self-checking top-level testbench and the benches of the own checks |
| `model/` | the NumPy reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors and the netlist that the reset check must reject |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts by stage, and own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, run records, report excerpts and pictures |

## Closed and open

Closed: specification, interface and review table; model and vectors; RTL
at `FD_TAPS` = 4, frozen at 455807f; testbench covering review findings R1
to R10 and the second review's cases; constraints for both modes; flow to
GDS with scan chains, clock tree and routing; the complete sign-off run,
recorded.

Open (each stands in `signoff/pending`):
- Hold at FF misses by 2.0 ps on one table bank address pin; an ECO on the
  routed database is the next step.
- The scan enable drives 4,559 pins from its port buffer in the routed
  database. The scan stage now repairs it, and the next rebuild from that
  stage includes the fix.
- IR drop: the locked `macro_mw` is added to each SRAM's own Liberty power,
  so the analysis counts 5.1 to 8.1 mW per SRAM against the requirements' 2
  mW. The limit misstates the requirements; the worst standard cell sees
  2.07%.

Also open: the configuration registers are enable flip-flops on the free
clock (the planned clock gate on them is not built), and three mutants
survive that no port can show (reasons in `doc/verification.rst`).
