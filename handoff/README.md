# margao-etm hand-off views

This folder holds the views of the `margao_etm` hard macro that chip
integration needs. The views of release 1.1 are in `release_1_1/`, where
`make handoff` copies the views that it builds from the routed database of
`build/flow` (through `build/handoff`), and which the base sign-off
configuration judges. The views of the release 1.4 ECO database are in this
folder itself: `make eco-handoff` builds them in `build/eco/handoff` from
the ECO database of `build/eco/flow` and copies them here, and the ECO
sign-off configuration judges them. How to place, clock, constrain and
supply the block is described in the integration guide (`doc/integration.rst`).

| file | contents | made by |
|---|---|---|
| `margao_etm.lef` | abstract: size, signal pins on M4 (west, east) and M5 (north, south), VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed | `write_abstract_lef -bloat_occupied_layers`, obstructions above M7 removed |
| `margao_etm_ss.lib`, `_tt.lib`, `_ff.lib` | timing models in the functional mode, one corner each | `write_timing_model`, one session a corner, from the functional SDC without its drivers |
| `margao_etm_func_ss.sdc` to `margao_etm_shift_ff.sdc` | constraints of both modes at each corner, with every budget as a number | `write_sdc` after reading `constraints/`, reference pins resolved |
| `margao_etm.gds.gz` | layout, with the kit's cells merged and the SRAMs as empty cells | `flow/gds.py`, `gzip -n` |
| `margao_etm.v.gz`, `margao_etm_pg.v.gz` | final netlist without and with supply pins, fill and taps left out | `write_verilog` |
| `margao_etm.spef.gz` | parasitics, valid at every corner | `extract_parasitics` with the kit's one set of rules |

The LEF, Liberty and SDC files are committed, and sign-off's `rebuilt` check
proves that they equal a fresh build. The compressed views are rebuilt by
`make handoff` and are not committed.

All times are in ps and all capacitances in fF.

## Reference model

The bit-exact reference is the NumPy model in `model/etm_model.py`.
`run_segment` takes one segment of input samples, configuration writes and
table writes, and returns the codes on `sm_enable` and the delayed I/Q on
`dac_*`. You need Python 3 with NumPy.

```sh
python3 model/test_etm_model.py            # the model's own checks
python3 model/make_vectors.py build/vectors
diff -r -q --exclude='*.v' tests/cases build/vectors
```

`make_vectors.py` writes the testbench vectors, and without an argument it
rewrites `tests/cases`. `make model-check` runs all three steps.
