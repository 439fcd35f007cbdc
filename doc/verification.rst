margao-etm verification
=======================

The top-level testbench checks ``margao_etm`` at its ports. It reads a vector
file written by the NumPy model, programs the block over AHB-Lite as a bus
master would, drives one sample per ``clk`` cycle and compares every output
cycle bit-exact with the model. Its expectations come from the specification
and the interface description alone, and the runs that sign-off makes never
look inside the design. Only the clock gate check (below), which
runs under ``make gate-check``, adds monitors inside it. Every timing reference is the bench's
own count of ``clk`` and ``hclk`` edges.

Running the bench
-----------------

Run every entry of the bench from the project's root through the sign-off
tool, which also supplies models of the kit cells (the ASAP7 clock gate behind
``etm_clock_gate``):

.. code-block:: sh

   signoff run signoff/margao_etm.toml --only bench

Each run's log in ``build/signoff/margao_etm/bench/`` has a ``.cmd`` file
beside it that repeats the run alone. A hand build with Verilator takes
``--binary --timing --timescale 1ns/1ps``, the bench, the RTL, the memory
models and a model of ``ICGx2_ASAP7_75t_L``.

A run is chosen with plusargs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - what the bench does besides playing the vectors (table below)
   * - ``+case=NAME``
     - vector file ``tests/cases/NAME.vec``; defaults to the test name
   * - ``+seed=N``
     - phase of ``hclk`` against ``clk`` and the bench's own random choices
   * - ``+period_ns=T``
     - ``clk`` period, 0.909 ns unless given; ``hclk`` is always 2.5 ns
   * - ``+vec=PATH``
     - read another vector file in place of the case's own

The run prints its phases as it goes, the figures, and ``BENCH PASS`` as its
last line. Any failure prints ``BENCH FAIL`` with the reason, the time and the
edge, and stops the run.

How a case is played
--------------------

Both resets are held for 40 ``clk`` cycles and released, ``rst_n`` half a
period away from any ``clk`` edge. The bench reads STATUS and stops if its
``FD_TAPS`` differs from the case's, then reads every register and compares it
with its reset value. It writes the 256 words of bank 1, commits bank 1 and
writes the 256 words of bank 0.

Core edge 0 is the fifth rising ``clk`` edge after ``rst_n`` rises, and frame
boundaries fall on every 64th core edge from there. Each segment of the case
starts in one of two ways:

- A reset segment pulses ``rst_n`` for eight cycles with the inputs idle.
  Datapath edge 0 is core edge 1.
- An enable segment writes ENABLE 0 right after a boundary, writes the pending
  set and a COMMIT of the segment's bank, and writes ENABLE 1 right after the
  next boundary. The datapath starts one edge after the boundary that follows,
  and the bench checks that each of these writes was answered after the
  boundary that applied it.

Pending registers are written as soon as the previous COMMIT has been
answered, and only where their value changes. Each COMMIT of the case is
issued right after the boundary that precedes its frame, and must be answered
after the next one. Table writes of the case go out in their own frame, after
a check that the bank they name is the shadow bank. The bench fails rather than
issue a COMMIT too late to reach the core before its boundary.

Checks
------

Envelope latency. For each segment the bench searches shifts from 1 to 40
edges and takes the first at which the outputs match the first 32 expected
lines exactly (``sm_enable``, ``dac_i``, ``dac_q`` and ``dac_valid``). Every
line of the segment must then match at that shift, and every segment of every
run must give the same figure. Because the first expected lines follow the
safe code, the search cannot lock onto a shift shorter than the true latency.

I/Q alignment. The I/Q path is compared at the same latency, since the model
writes the delayed samples into the expected lines. The bench also measures the
delay on its own from the first valid input to the first ``dac_valid`` and
requires it to equal the latency plus DELAY.

Safe code. From four ``clk`` edges after ``rst_n`` falls, and from the edge
after the boundary that applies ENABLE 0, every output must carry the safe code
(``sm_enable``, ``dac_i``, ``dac_q`` and ``dac_valid`` all zero) until the
first sample of the next start arrives.

Every cycle. From the fourth edge of the first reset on, no output bit may be
unknown, ``dac_i`` and ``dac_q`` must be zero while ``dac_valid`` is low, and
each half of ``sm_enable`` must be a rotated thermometer code.

AHB-Lite. The bench's master drives 0.3 ns after each ``hclk`` edge, samples
the slave 0.1 ns before the next one and pipelines address and data phases.
``hready`` is either tied to ``hreadyout`` or driven as a fabric would drive
it, following ``hreadyout`` during this slave's data phases and inserting its
own wait states for transfers to another slave. On every transfer the bench
checks the following:

- An ERROR takes exactly two cycles (``hreadyout`` low with ``hresp`` high,
  then both high).
- IDLE and BUSY get a zero-wait OKAY.
- The slave is idle (``hreadyout`` high, ``hresp`` OKAY) outside its own data
  phases, and ``hreadyout`` is high while ``hresetn`` is low.
- An access that needs the core takes at least two wait states.
- A transfer still waiting after 400 cycles fails the run.

Runs
----

Every run prints ``FIGURE envelope_latency_cycles``. The case requirements in
the third column are checked when the case is loaded, so a case that lacks what
its run needs fails the run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - run
     - what it checks
     - design review
     - seconds
   * - ``+test=workload +case=workload``
     - 6,000 samples with every input valid, a coefficient COMMIT in the first
       frame. Prints ``samples_per_cycle`` (valid samples that reappear
       bit-exact on ``dac_*`` per cycle of the steady window),
       ``codes_per_cycle`` (two codes for every cycle whose ``sm_enable``
       matches a computed word) and ``steady_start_ns`` and ``steady_end_ns``,
       the window to use for power.
     -
     - 0.1
   * - ``+test=align +case=align``
     - Envelope latency and I/Q delay after an ENABLE restart at DELAY 0, 1,
       3, 4, 255 and 511. The case must apply all six.
     - R2, R3
     - 0.1
   * - ``+test=delay_change +case=delay_change``
     - DELAY changed by COMMIT in mid-stream (4 to 3, 3 to 4, 0 to 511, 511
       to 0), bit-exact across each change.
     - R5, S1
     - 0.1
   * - ``+test=reset_core +case=resets``
     - ``rst_n`` in mid-traffic (random valid inputs) before each reset
       segment, with accesses from the first ``hclk`` cycle after the rise:
       ERROR up to the third edge, OKAY with reset values from the sixth.
       Before the last segment, 18 pulses of 1 to 4 cycles during an
       outstanding COMMIT, table read or table write, at phases from before
       the request reaches the core to after its acknowledge. A command killed
       before the core could act must get ERROR, the active bank must read 0
       two frames later, a read after the pulse returns its own word, and a
       killed table write leaves the old or the new word. Then ``rst_n`` held
       for 48 cycles with accesses through it, which must get ERROR and change
       nothing.
     - R1, R6
     - 0.1
   * - ``+test=reset_bus +case=resets``
     - ``hresetn`` alone in mid-traffic, with ``hready`` driven as a fabric
       would. Pulses during an outstanding read, then three back-to-back reads
       from the first ``hclk`` cycle after the rise, each returning its own
       word, the first after at least 40 wait states. Table writes whose
       address phase ends at the first, second, third and fourth edge after
       the rise (behind an IDLE or another slave's wait states), read back.
       Pulses of 1 ns between two ``hclk`` edges, inside the address phase of
       a table write or read, which must wait at least 40 cycles and take
       effect. Pulses during an outstanding table write, after which the word
       is either the old or the new one. A pulse while a COMMIT of the case
       waits for its boundary, which the core must still apply, with a table
       write queued behind it whose ``hwdata`` carries the other bank number.
       The active bank and the word are read back. The datapath stays
       bit-exact throughout. Trials that the case leaves no room for run after
       its last segment.
     - R7, S2
     - 0.1
   * - ``+test=commit +case=commit``
     - Bank change and new coefficients by COMMIT in mid-stream, with table
       writes to the shadow bank before and after each COMMIT. After each
       COMMIT the bench reads the active bank, STATUS, the pending registers
       and a word of the new shadow bank.
     - R5
     - 0.1
   * - ``+test=ahb +case=extremes``
     - Register read-back with four patterns (unused bits read zero), ENABLE,
       COMMIT and STATUS read-back, an ENABLE issued right behind a COMMIT
       waiting a boundary longer, ERROR for byte, halfword and doubleword
       sizes, misaligned and unmapped offsets and a STATUS write, with nothing
       changed afterwards. IDLE and BUSY in an undefined-length burst, four-beat
       bursts on the table, a transfer to another slave, an access pipelined
       behind an ERROR, and another slave's wait states on a fabric-driven
       ``hready``. In the copy, 102 register and table reads follow with the
       datapath running, single (spaced by zero to three idle cycles, so
       that they meet every phase of ``clk``) and back to back, each of which
       must end within 7 wait states. Then the case is played with random
       reads, BUSY, IDLE and other-slave wait states in the background.
     -
     - 0.1
   * - ``+test=extremes +case=extremes``
     - Full-scale coefficient sets, FLOOR 8.0 with SLEW 0.25 after an ENABLE
       restart, SLEW 0 and 1, a table word written and read while the datapath
       is stopped.
     - R4, R9
     - 0.1
   * - ``+test=random +case=random +seed=7``
     - Random tables, pending sets written in full and in random order, random
       COMMITs and table writes, background reads, fabric-driven ``hready``.
     -
     - 0.1
   * - ``+test=random +case=random +seed=2``
     - The same case with ``hready`` tied and another ``hclk`` phase.
     -
     - 0.1
   * - ``+test=rewrite +case=rewrite``
     - Every word of the shadow bank rewritten after a swap and then made
       active, background read-back of the shadow bank, and a final read-back
       of all 512 words.
     - R8
     - 0.2

Release 1.2 adds EVENTS through ``eco/events.patch``, which ``make
eco-source`` applies to a copy of the sources in ``build/eco/src``. The copy's
testbench is the locked one with an include of ``tb/margao_etm_events.svh``
and one dispatch line, and its design list adds a twelfth run. Its master
also drives new ``hwdata`` from each fall of ``hresetn``, as a master in reset
may, and its ``reset_core`` and ``reset_bus`` runs add the trials below. Its
background traffic leaves out an item that could end past the next deadline,
and its ``ahb`` run adds the read wait-state test. The locked testbench itself
also runs unchanged on the patched RTL (``make eco-bench-check``) and on the
ECO netlist (``make signoff``), under the name ``margao_etm_eco-locked``.

On the patched RTL of release 1.4 and on both of its netlists, the locked
testbench fails its ``random`` run with seed 7, and the run stands open in
``signoff/pending``. Its background bursts are budgeted at 90 ``clk`` edges
but can take about 160, and the last one before the COMMIT of frame 8 ends at
edge 18334, 52 edges after the boundary, where the bench allows 32. Which
burst comes last depends on the random numbers that the bench's bus engine
draws on idle cycles, so it moves with every change of the slave's timing.
Every access of the run was answered correctly, and its other 10 runs pass.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - run
     - what it checks
     - design review
     - seconds
   * - ``+test=events +case=events``
     - Codes and I/Q bit-exact against the model on every line, and 68 EVENTS
       accesses from ``tests/cases/events.plan``, whose expected values the
       model computes and only for quiet windows. SATURATED at both bounds,
       SLEW_LIMITED rising, falling and on a start from FLOOR 0 with SLEW
       0x800, RANGE_CLIPPED below 6141 and above 57347. The warm-up boundary is
       pinned on both sides after ``rst_n`` and after a stop and start: the
       clamp of sample 11 alone is not counted and that of sample 12 is. The
       flags are cleared by ``rst_n`` only, kept over ENABLE = 0 and over
       ``hresetn`` alone, and a clear works while the datapath is stopped.
       Writes of 0, 0x5 and 0xfffffff9 clear only their own bits. Set wins:
       a clear during a saturation on every sample reads back set, and 12
       read and clear pairs raced against a single event must each find the
       flag set exactly once, both outcomes appearing. A clear of
       SLEW_LIMITED caught by a 1 ns ``hresetn`` pulse is held through the
       guard and clears the slew event that comes before it. 0x018 and 0x01C still
       give ERROR, byte, halfword and misaligned EVENTS accesses give ERROR
       and clear nothing, and EVENTS word reads end OKAY with no half ERROR on
       ``hresp``.
     - E1, E2, E4, E5
     - 0.1
   * - ``+test=reset_core +case=resets``
     - The locked run's trials, then seven COMMITs killed by ``rst_n`` pulses
       of one or two ``clk`` cycles that fall 0 to 2.4 ns after the slave
       starts the command, before it sees the core's reset. Each must be
       answered ERROR, and the active bank must read 0 afterwards.
     - R1, R6
     - 0.1
   * - ``+test=reset_bus +case=resets``
     - The locked run's trials, with ``hwdata`` changed at each fall. A read
       of the unmapped offset 0x018 whose address phase ends in the first
       cycle after ``hresetn`` rises must be answered ERROR after the guard.
       After the last segment, FLOOR 0xC000 with SLEW 0x100 sets SLEW_LIMITED, and
       24 writes are cut off in their first data-phase cycle: FLOOR, a shadow
       table word, COMMIT of the active bank and EVENTS of 0, with ``hresetn``
       falling 0.2, 0.6, 1.0, 1.4, 1.8 or 2.3 ns after the edge that ends the
       address phase and staying low for 4 to 8 cycles. After the guard, each
       target must read its old or its written value, and EVENTS must keep
       every flag it had.
     - R7, S2
     - 0.1

The events run was seen to fail on the RTL with the warm-up count one edge
late (``WARM_EDGES`` 39: an EVENTS read gives 0 where the model gives 4) and
one edge early (37: 4 where the model gives 0). Clear winning over set passes
the weak set-wins check alone and is caught by the raced pairs. The read of a
pair goes out three ``hclk`` edges after the clear would, since a write's
request waits that long, so both requests rise at the same edge. The race
check assumes that the two then execute at the same core edge, and depends on
the clock periods and on a lead of 19 edges; it fails if that timing moves,
and it holds only at the rated clocks (with a ``clk`` period of 1.2 ns the
pairs no longer straddle the event edge). A clear executed both at the pulse and after the
guard would end in the same state, so the run shows only that the clear ran
after the guard.

On the patched RTL without the three edges between taking a command word and
sending its request, the copy's ``reset_bus`` run fails at its first killed
table write (the word reads 93124b17, neither the old nor the new value).
Run with the cut-off trials first, each of FLOOR, the table word, COMMIT and
EVENTS failed at a fall 0.2 ns after the edge. On the patched RTL that waits
those three edges before a read's request as well, the copy's ``ahb`` run
fails at its first single read (FLOOR after 8 wait states).

The seconds are those of one run on the RTL, without the build, which takes
about 35 seconds. R10 cannot be seen at the ports and is left to sign-off
timing. The bench shows only its functional side, that the table can be written
and read with the datapath stopped.

Clock gate check
----------------

Two groups of clock gates cannot be seen at the ports. The pending and applied
configuration registers sit behind their own clock gates in ``etm_config``
(margao-etm specification, section Scan and clock gating). From release 1.1,
each SRAM clock pin also has a gate inside its wrapper: ``u_clock_gate`` in
``etm_table_ram``, enabled by ``ce``, and ``u_read_gate`` and
``u_write_gate`` in ``etm_delay_ram``, enabled by ``ren`` and ``wen``. The
macro enables (``ce_in``, ``ren_in`` and ``wen_in``) stay connected, so an
SRAM gate that is held open changes nothing but the macro's clock power. This
check binds monitors into ``etm_config``, ``etm_table_ram`` and
``etm_delay_ram`` and plays every run of the table above with them.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The monitor in ``etm_config`` (``tb/etm_config_gate_check.sv``) takes both
gate enables, the command word and both register sets at each falling edge of
``clk``. All of them come from ``clk`` flip-flops, so these are the values
that the next rising edge sees. From the first edge in reset on, it judges
every rising edge:

- Each gated clock rises at most once in a ``clk`` cycle, always when its
  enable is high, and never when its enable and ``scan_mode`` are both low.
- A reset edge leaves both sets at their reset values.
- The applied set (active bank, FLOOR, SLEW, DELAY and coefficients) changes
  only on the edge at which a COMMIT write is answered. It then holds exactly
  the pending set from before that edge, and the bank that the COMMIT names.
- The pending set changes only on an edge that executes a register or table
  write, and then only in the addressed register, which takes the written
  data.

A violation stops the run through the bench's own ``BENCH FAIL`` report, with
the time and the edges. At the end of the run the bench prints what was
checked, and fails if the monitor is not bound exactly once or saw no applying
COMMIT.

SRAM clocks
~~~~~~~~~~~

The SRAM monitor (``tb/etm_sram_gate_check.sv``) is bound once for each macro
clock pin: ``clk`` of ``u_table_bank0`` and ``u_table_bank1``, and ``rclk``
and ``wclk`` of ``u_delay_ram_i`` and ``u_delay_ram_q``, six in all. It
watches the clock pin and the enable pin at the macro itself, together with
the wrapper's ``clk`` and ``test_enable`` and the core reset. It takes the
enable and ``test_enable`` at each falling edge of ``clk``, as the
configuration monitor does, and counts the rising edges on the macro pin in
between. From the first edge in reset on, every rising edge of ``clk`` is
judged:

- When the enable or ``test_enable`` is high, the macro pin rises exactly
  once, while ``clk`` is high. A missing edge is an access on a closed gate.
- When both are low, the macro pin does not rise. An edge is a gate open with
  no access.
- An unknown enable or test enable is accepted only on an edge in reset.

The bench holds ``scan_mode`` at 0, so the rule for ``test_enable`` high is
never exercised, and every run reports 0 scan edges.

The locked bench knows nothing of this monitor, so the monitor prints its
own lines. The first violation of each pin is printed at once, with the time
and the monitor's count of ``clk`` edges, and the counts are printed when the
run finishes, for example::

   sram gate check: u_table_bank0 clk: 18123 clk edges, 12291 accesses, 12291 gated edges, 0 scan edges

Accesses are the judged edges with the enable high and ``test_enable`` low,
and gated edges are the edges on the macro pin from the first edge in reset.

Running the check
~~~~~~~~~~~~~~~~~

The sign-off tool rejects a bench that reaches inside the design, a ``bind``
included, so the monitors are not among the bench files of ``design.json``.
The bench takes the configuration monitor in with the define
``ETM_GATE_CHECK``, and the check adds both monitor files to the build. Run
the check from the project's root with:

.. code-block:: sh

   make gate-check

The target builds the bench in ``build/gate_check/`` with Verilator from the
memory models, the model of ``ICGx2_ASAP7_75t_L``, the RTL files of
``design.json``, both monitors and the bench, using ``--binary --timing
--timescale 1ns/1ps --x-initial unique --x-assign unique``. It then runs every
entry of ``bench.plusargs`` in ``design.json`` at the ``clk`` period given
there, so a new entry is picked up without a change to the check. Each run has 120 seconds and its log in
``build/gate_check/logs/``. The build takes about 65 seconds with 4 jobs, and
each run about 1 second. The bench's include folders of the design list are
passed to Verilator, and an entry that names its own vector file keeps it, so
``make own-checks-eco`` runs the check on the ECO copy's twelve runs, events
run included, whose test prints the same configuration counts. On the
release build's copy all twelve passed; before the events test printed them,
its run failed the check with "no configuration gate counts".

A run passes only when all of the following hold:

- It exits with status 0 and prints ``BENCH PASS``.
- It prints the line of configuration counts and the counts of all six SRAM
  clock pins, each exactly once and each with at least one access. A missing
  pin means a monitor that was not bound.
- No SRAM monitor reports a violation.
- It prints no other line than the bench's own, its figures, the SRAM
  monitor's counts and the simulator's closing report.

The check fails when Verilator, ``make`` or a source is missing, the build
fails, a run times out, or any run fails. It prints the Verilator version,
because Verilator 5.032 builds the bench but 9 of the 11 runs then end at the
bench's watchdog. The check has been run with Verilator 5.046.

Netlist simulations and mutants run on a flat design with no ``etm_config``,
``etm_table_ram`` or ``etm_delay_ram`` instance, so the monitors are not bound
there. For the netlists, the sign-off checks ``equiv`` and ``rtl`` compare
every register, its clock included, with the RTL.

Results
~~~~~~~

Every run passes. The counts below are from ``make gate-check`` on the working
tree of release 1.1 before commit, with the SRAM gates in the RTL. The
configuration counts are the same as before the SRAM gates. Writes include the
table writes, which leave the pending set unchanged. A run prints its counts
as follows:

.. code-block:: text

   gate-check: building the bench with ETM_GATE_CHECK on rtl/ (23 files, Verilator 5.046 2026-02-28 rev conda-forge build 0)
   gate-check: built in 69 s
   ...
   gate-check: +test=commit +case=commit: PASS in 1 s, 3 COMMITs, applied held 15263, writes 564, pending held 14702, resets 56, gated edges 681
   gate-check: +test=commit +case=commit: SRAM accesses/gated edges, u_table_bank0 clk 8616/8616, u_table_bank1 clk 7180/7180, u_delay_ram_i rclk 3819/3819, u_delay_ram_i wclk 3817/3817, u_delay_ram_q rclk 3819/3819, u_delay_ram_q wclk 3817/3817
   ...
   gate-check: PASS, 11 runs on rtl/

.. list-table:: Configuration registers
   :header-rows: 1

   * - run
     - applying COMMITs
     - applied set held
     - write edges
     - pending set held
     - reset edges
   * - ``workload``
     - 3
     - 18,072
     - 519
     - 17,556
     - 46
   * - ``align``
     - 7
     - 16,227
     - 518
     - 15,716
     - 46
   * - ``delay_change``
     - 7
     - 15,652
     - 519
     - 15,140
     - 46
   * - ``reset_core``
     - 10
     - 18,276
     - 537
     - 17,749
     - 203
   * - ``reset_bus``
     - 4
     - 16,075
     - 537
     - 15,542
     - 86
   * - ``commit``
     - 3
     - 15,263
     - 564
     - 14,702
     - 56
   * - ``ahb``
     - 13
     - 21,598
     - 593
     - 21,018
     - 46
   * - ``extremes``
     - 10
     - 18,785
     - 548
     - 18,247
     - 46
   * - ``random``, seed 7
     - 11
     - 17,871
     - 617
     - 17,265
     - 57
   * - ``random``, seed 2
     - 11
     - 17,871
     - 617
     - 17,265
     - 56
   * - ``rewrite``
     - 3
     - 33,771
     - 768
     - 33,006
     - 56

On every pin of every run the gated edges equal the accesses, and
``u_delay_ram_i`` and ``u_delay_ram_q`` give the same counts. The active table
bank is read on every edge of a running datapath once its pipeline has filled,
so its gate saves power while the datapath is stopped, and the shadow bank is
clocked only for bus accesses. Reads and writes of the delay RAMs differ by a
few words, because each DELAY change adds one extra read and a reset or stop
can fall between a write and the read on the next edge.

.. list-table:: SRAM clocks, accesses
   :header-rows: 1

   * - run
     - ``clk`` edges
     - ``u_table_bank0``
     - ``u_table_bank1``
     - delay RAM reads
     - delay RAM writes
   * - ``workload``
     - 18,123
     - 12,291
     - 5,953
     - 4,440
     - 4,439
   * - ``align``
     - 16,282
     - 9,563
     - 5,953
     - 3,776
     - 3,771
   * - ``delay_change``
     - 15,707
     - 10,003
     - 5,953
     - 3,873
     - 3,867
   * - ``reset_core``
     - 18,491
     - 11,963
     - 6,598
     - 4,571
     - 4,575
   * - ``reset_bus``
     - 16,166
     - 10,037
     - 6,539
     - 4,023
     - 4,021
   * - ``commit``
     - 15,324
     - 8,616
     - 7,180
     - 3,819
     - 3,817
   * - ``ahb``
     - 21,659
     - 13,410
     - 7,269
     - 5,022
     - 5,019
   * - ``extremes``
     - 18,843
     - 10,711
     - 7,020
     - 4,315
     - 4,315
   * - ``random``, seed 7
     - 17,941
     - 9,686
     - 7,849
     - 4,257
     - 4,247
   * - ``random``, seed 2
     - 17,940
     - 9,684
     - 7,850
     - 4,257
     - 4,247
   * - ``rewrite``
     - 33,831
     - 20,986
     - 14,155
     - 8,444
     - 8,444

Changed copies of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

To run the check on a changed copy of the RTL, point ``GATE_CHECK_RTL`` at a
folder that holds every file of ``rtl/``. The copy below ties ``pending_load``
high, so the pending registers are clocked on every edge:

.. code-block:: sh

   mkdir -p build/gate_check/bad
   cp rtl/*.sv build/gate_check/bad/
   sed -i 's/^  assign pending_load = rst | write_now;/  assign pending_load = 1'"'"'b1;/' \
     build/gate_check/bad/etm_config.sv
   GATE_CHECK_RTL=build/gate_check/bad make gate-check

Every run failed and the target exited with an error:

.. code-block:: text

   gate-check: +test=workload +case=workload: FAIL, BENCH FAIL configuration gates: pending set changed from 0000000000000800000ffff0000 to 0000000000000800000ffffb7a2 without a register write (time 212.251 ns, clk edge 233, core edge 185) (log build/gate_check/logs/test=workload,case=workload.log)
   ...
   gate-check: FAIL, 11 of 11 runs failed
   make: *** [Makefile:219: gate-check] Error 1

The other ten runs failed in the same way at core edge 185, and
``random`` with seed 7 at core edge 179. With no Verilator on ``PATH``, the
check stopped with ``gate-check: FAIL, verilator not found``.

The configuration monitor was also seen to fail on four changed copies of the
RTL, built with the same options outside ``rtl/``. Every one of the 11 runs
failed, with the first failure below. Built without the monitor, the runs fail
only where the wrong value reaches a port or a read-back, many edges later,
and some runs miss the fault.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - change
     - first failure with the monitor
     - same copy without it
   * - ``etm_clock_gate`` passes ``clk`` ungated
     - ``BENCH FAIL configuration gates: u_pending_gate pulsed with its enable
       low`` at core edge 0
     - COMMIT read-back at core edge 172
   * - ``pending_load`` tied high
     - ``pending set changed ... without a register write`` at core edge 179
       to 185
     - from core edge 1,201, ``reset_bus`` and ``rewrite`` pass
   * - ``apply_load`` also on register writes
     - ``applied bank and set changed ... without an applying COMMIT`` at core
       edge 339 to 361
     - from core edge 160 (a read-back) to 18,075 (latency search)
   * - ``apply_commit`` without the boundary
     - the same message at core edge 1,835 to 5,955
     - output mismatches from core edge 1,601 in 9 runs, the delay RAM
       model's assertion in ``delay_change``, ``align`` passes

The SRAM monitor was seen to fail on four more copies, each made and run in
the same way. The first holds both table gates open, as a mutant of the gate's
enable would:

.. code-block:: sh

   mkdir -p build/gate_check/bad_table_open
   cp rtl/*.sv build/gate_check/bad_table_open/
   sed -i 's/^    \.enable      (ce),/    .enable      (1'"'"'b1),/' \
     build/gate_check/bad_table_open/etm_table_ram.sv
   GATE_CHECK_RTL=build/gate_check/bad_table_open make gate-check

Every run failed at the second ``clk`` edge, in reset, and the target exited
with an error:

.. code-block:: text

   gate-check: +test=workload +case=workload: FAIL, SRAM gate u_table_bank0 clk: gate open with no access, gated clock edge with the enable low (time 1.818 ns, clk edge 2) (log build/gate_check/logs/test=workload,case=workload.log)
   ...
   gate-check: FAIL, 11 of 11 runs failed
   make: *** [Makefile:219: gate-check] Error 1

The same copy built without the monitors and without ``ETM_GATE_CHECK``, with
the other options unchanged, passed all 11 runs with ``BENCH PASS``. The other
three copies were made with these edits:

.. code-block:: sh

   sed -i 's/^    \.enable      (ce),/    .enable      (we),/' \
     build/gate_check/bad_table_we/etm_table_ram.sv
   sed -i '/u_read_gate/,/);/s/^    \.enable      (ren),/    .enable      (wen),/' \
     build/gate_check/bad_read_wen/etm_delay_ram.sv
   sed -i '/u_write_gate/,/);/s/^    \.enable      (wen),/    .enable      (1'"'"'b0),/' \
     build/gate_check/bad_write_closed/etm_delay_ram.sv

Every one of the 11 runs of each copy failed, first at the SRAM monitor. The
third column gives the bench's own verdict in the same runs.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - change
     - first failure with the monitor
     - bench verdict
   * - table gate enable tied high (``bad_table_open``)
     - ``u_table_bank0 clk: gate open with no access`` at ``clk`` edge 2
     - ``BENCH PASS`` in all 11 runs
   * - table gate enabled by ``we`` (``bad_table_we``)
     - ``u_table_bank0 clk: access on a closed gate`` at core edge 13
     - ``BENCH FAIL`` from ``clk`` edge 2,126 (table read-back in ``ahb``)
       to 19,948
   * - delay RAM read gate enabled by ``wen`` (``bad_read_wen``)
     - ``u_delay_ram_i rclk: gate open with no access`` at core edge 1
     - ``BENCH FAIL`` from ``clk`` edge 12,315 to 22,556 (latency search or
       output mismatches)
   * - delay RAM write gate enable tied low (``bad_write_closed``)
     - ``u_delay_ram_i wclk: access on a closed gate`` at core edge 1
     - the same as ``bad_read_wen``

Latency and I/Q alignment
-------------------------

A separate testbench, ``margao_etm_latency_tb``, measures the envelope latency
and the I/Q delay at DELAY 0, 1, 255 and 511 without the model, on the RTL and
on the final netlist. Run it with:

.. code-block:: sh

   make latency-check
   make latency-check LATENCY_NETLIST=PATH LATENCY_NETLIST_COMMIT=HASH

The RTL runs in Icarus with the memory models and the clock gate model, in
about 4 seconds. The netlist runs in Icarus with models of the kit cells, the
same as in the four-state reset check, with ``scan_mode`` and ``scan_en`` held
at 0. It takes about 12 minutes, because two instances of the netlist are
simulated. The netlist's commit defaults to that of the checkout, which is
right only after ``make signoff`` has rebuilt the netlist, so give it for any
other netlist. When both runs pass, the target writes the run record
*Envelope latency and I/Q alignment* in ``runs/`` with the commands, the
netlist and its commit.

Two instances of ``margao_etm`` run side by side on the same clocks, resets
and bus. Both get the same stream of marked samples, in which I and Q carry
the number of the ``clk`` edge that captures the sample, ten bits each
between -512 and 511, and every seventh sample is invalid. The bench loads
both table banks with a straight line (value 256a, slope 256) and programs
FLOOR 2.0 (0x1000) and the fractional-delay set -2, 0, 2, 2 (0x8000, 0,
0x7FFF, 0x7FFF). Forty-eight samples after these are in force, the device
under test gets one impulse, I = Q = -32768, in place of a marked sample.

Envelope latency. The figure is the first ``clk`` edge at which the two
``sm_enable`` words differ, less the edge at which the input register
captured the impulse. Every marked sample shapes to the floor, and the
impulse shapes to 65,535. At the first code pair that carries the impulse,
its only path is the halfband tap of y[n] (-881/65,536), which the -2
coefficient turns into a step of +1,651 on x0 alone. Either c0 changes, or
e0 grows by 1,651 and raises v1 by 3,302, so that c1 changes. Codes that
differ give masks of different weight, so the words differ at exactly the
edge of the impulse plus L, whatever the requantizer state. A difference
before that edge fails the row.

I/Q delay. The figure is the delay of the impulse from the input register to
the ``dac_*`` register. Every other valid sample that reaches ``dac_i`` and
``dac_q`` is identified by its mark and must show the same delay. Every
``dac_*`` cycle from the first judged sample to 32 samples past the impulse
must also equal the input at L + D (``dac_valid``, and I and Q, or zero while
invalid).

.. list-table::
   :header-rows: 1

   * - row
     - reset
     - DELAY
     - I/Q judged from
   * - ``rst_n``
     - ``rst_n`` low for 8 cycles with the inputs idle, released a quarter
       period after a ``clk`` edge
     - applied by a COMMIT after the reset
     - the first sample after the reset at D = 0, otherwise the first after
       the COMMIT is answered
   * - ``rst_n_short``
     - ``rst_n`` low for 3 cycles in mid-stream, falling on the ``hclk``
       phase and released 0.15 ns before a ``clk`` edge
     - as for ``rst_n``
     - as for ``rst_n``
   * - ``enable``
     - ENABLE 0, the pending set and a COMMIT, then ENABLE 1
     - in force from the first sample of the start
     - the first sample of the start, core edge 64k + 1

Each row prints one line, for example::

   latency: result reset=enable delay=511 envelope=32 expected_envelope=32 iq=543 expected_iq=543 iq_min=543 iq_max=543 iq_samples=71 iq_cycles=83 iq_mismatches=0 status=PASS

A row fails on a latency other than 32, an I/Q delay other than 32 + D, a
mismatched ``dac_*`` cycle, an unknown output, a bus response other than
OKAY, or bus responses that differ between the two instances. The script
fails on a missing or repeated row, on any line that the bench did not
print, and on a time-out. ``EXPECT_LATENCY=N`` (plusarg
``+expect_latency=N``) sets another expected latency.

The check was run once on each of these bad inputs and failed:

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - what it reported
   * - expected latency 31
     - ``EXPECT_LATENCY=31 tclsh scripts/latency_check.tcl rtl``
     - every row failed, ``envelope=32 expected_envelope=31 iq=32
       expected_iq=31``, 347 of 347 cycles mismatched in the first row
   * - RTL copy with one more register behind the shaper's route stage, its
       fill bit unchanged
     - ``tclsh scripts/latency_check.tcl rtl COPY``, COPY holding the
       changed ``rtl/``
     - every row failed with ``envelope=33``, while the I/Q delay stayed
       exact
   * - copy of the second routed database's netlist with the D input of
       ``u_config.delay_q[8]_reg`` tied to 0
     - ``tclsh scripts/latency_check.tcl netlist COPY``
     - the three rows at DELAY 511 failed with ``iq=287 expected_iq=543``
       and every judged cycle mismatched, while the rows at DELAY 0, 1 and
       255 passed

Mutants
-------

The mutant check of the sign-off tool draws 30 mutants over all modules and 20
more in control logic, and repeats the runs above on each. You can run it with:

.. code-block:: sh

   signoff run signoff/margao_etm.toml --only lock,design,bench,coverage,mutants -j 4

On the RTL with the configuration gates (commit c9be8e8, and again in the
sign-off run of the third routed database) the benches catch 28 of the 30 and 18 of the 20, where the limits are 85% and 70%.
Before the gates they caught 29 and 18. The gates changed the draw, which now
holds a halfband mutant that no input reaches (31 below). Of the 12 mutants
in the logic of ``u_config``, only 97 survives, as before, and those on the
terms of the gate enables (``write_now``, ``apply_commit`` and ``boundary``)
are caught. Mutants that the tool proves equivalent, or sets aside because
they act only in scan mode or on idle SRAM pins, are replaced by new draws.
On the patched RTL of release 1.2 (the ECO configuration's release run at
commit 2cf46bc) the benches catch 29 of 30 and 18 of 20; the survivors are 2,
92 and 97 below (97 at line 256 of the patched ``etm_config.sv``). On the
patched RTL of release 1.3, the first ECO sign-off run (commit fc2e961) also
left 13 and 29, for which the copy's bench gained a trial each. The run at
commit cf2f787 and the release run at commit 05da47f caught 29 of 30 and 18 of
20, with 2, 92 and 97 surviving. On the patched RTL of release 1.4, the
sign-off run at commit 75e654b and the release run at commit b0bfce2 caught
the same counts with the same survivors (92 at line 152 of the patched
``etm_channel.sv``).
The table lists every mutant that has survived a run of the check and its
answer. Numbers are those of ``mutants/mutants.csv`` in the latest run's
output.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - answer
   * - 17
     - ``etm_ahb_slave.sv`` line 97, ``phase_delayed_q`` stuck at 0
     - Caught by ``reset_bus``. A 1 ns ``hresetn`` pulse that falls and rises
       inside the address phase of a table access makes that phase end one
       edge before the retimed reset rises, with the data phase still held.
       The mutant drops the access and answers OKAY after two wait states, so
       the read returns zero and neither access waits for the guard.
   * - 13
     - patched ``etm_sync.sv`` line 13, ``meta_q`` of the channel's
       core-in-reset synchronizer (``u_channel.u_flag_sync``) stuck at 1
     - Caught by the copy's ``reset_core`` since commit cf2f787. The core then
       arms two edges after its own reset, before the slave has seen it. A
       COMMIT started just before a one-cycle ``rst_n`` pulse sends its
       request after that, and the core applies bank 1 while the slave answers
       ERROR.
   * - 29
     - patched ``etm_ahb_slave.sv`` line 174, HOLD's move to ERROR_FIRST
       encoded as the unused state 6
     - Caught by the copy's ``reset_bus`` since commit cf2f787. A held access
       that meets a decode error or a core reset when the guard ends is
       answered OKAY instead of ERROR. The trial holds a read of 0x018 through
       the guard.
   * - 2
     - ``etm_cordic.sv`` line 75, bit 18 of ``y + y_term`` stuck at 1 in the
       direction of iteration 13 (``g_stage[7].second_clockwise``), number 3
       before the gates
     - Survives, and no input reaches it. The sum is y after iteration 12
       before its borrow, and it does steer iteration 13. An exhaustive
       evaluation of the CORDIC recurrence over all 32,769 x 32,769 folded
       inputs puts it between -300 and 298. Bit 18 is already set in every
       negative sum, and setting it in a positive sum below 2^18 leaves bit 21
       clear, so the direction never changes. The same evaluation finds 16,385
       inputs that the mutation would change in stage 1, where the sum reaches
       2^19.
   * - 31
     - ``etm_halfband.sv``, bit 0 of the word written into ``weighted_q[3]``
       stuck at 0
     - Survives, and no input reaches it. The bit is always 0, because every
       term of ``weighted[3]`` (and of ``weighted[2]``) is the pair shifted left
       by at least one place. The tool's proof did not finish within its time.
   * - 92
     - ``etm_channel.sv`` line 141, ``accept`` stuck at 1 as the enable of
       ``core_wdata_q``
     - Survives, and no bus sequence within the specification reaches it. The
       core would copy the command word on every edge, which matters only if
       the slave loads a new word while the core still executes an accepted
       command. The slave loads a word only when it starts a request. After
       ``hresetn`` or a restarted bus it first waits for the acknowledge to be
       low for 40 ``hclk`` cycles (100 ns), while an accepted COMMIT finishes
       within 65 core edges (59 ns, or 78 ns at the 1.2 ns that the guard
       allows). A reset of the core clears the command itself. ``reset_bus``
       still drives this case, with the other bank number in ``hwdata`` behind
       a killed COMMIT.
   * - 97
     - ``etm_config.sv`` line 239, ``dp_run_q`` stuck at 1 in
       ``rst | dp_run_q``
     - Survives, and it cannot be seen at the ports. The datapath clock keeps
       running while ENABLE is 0, but the datapath is held in reset from core
       edge 64k + 1 in either case. Registers with a reset keep their reset
       values, and registers without one carry only data that the fill bit
       masks until the restart at 64k + 1. The outputs are the same on every
       edge, and only the clock power of the stopped datapath differs.
       ``align`` and ``extremes`` check the safe code and the bit-exact
       restart around every stop.

The SRAM clock gates of release 1.1 add one more kind of survivor. A mutant
that holds one of these gates open, such as the enable of
``u_table_bank0.u_clock_gate`` stuck at 1 at the gate cell, survives the
benches, and it cannot be seen at the ports. The macro's own enable (``ce_in``, ``ren_in`` or
``wen_in``) still decides every read and write, so the data and the outputs
are the same on every edge. Only the clock power of the macro differs, because
the macro's Liberty model draws clock power on every clock edge, accessed or
not. The clock gate check kills it. The copy with the table gate's enable tied
high passes every bench run and fails every run of ``make gate-check``
(section Clock gate check). A gate that closes while its macro is accessed, or
that follows the wrong enable, changes the data and fails the benches as well.

Start states
------------

Gate-level runs start from random states and from all ones. The bench judges
no output before the first reset has been asserted for four ``clk`` edges, and
no bus response before the eighth ``hclk`` edge of that reset. Its own random
choices come from a generator seeded by ``+seed``, so a run repeats exactly
whatever the simulator's seed.
