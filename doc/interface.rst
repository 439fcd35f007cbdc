margao-etm interface
====================

This page describes what you see at the ports and registers of
``margao_etm``: the ports, the register map, the behaviour of each reset, and
the outcome wherever two requests meet on one register or resource. The
arithmetic behind the codes and the I/Q delay is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - 
     - south
     - core clock, 1.1 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``tx_i``, ``tx_q``
     - 16 each
     - in
     - clk
     - west
     - transmit I and Q, Q1.15
   * - ``tx_valid``
     - 1
     - in
     - clk
     - west
     - I and Q are valid in this cycle
   * - ``sm_enable``
     - 62
     - out
     - clk
     - east
     - unit switch-stage enables; bits 30:0 for the earlier code of the
       cycle, bits 61:31 for the later one
   * - ``dac_i``, ``dac_q``
     - 16 each
     - out
     - clk
     - east
     - delayed I and Q, zero while ``dac_valid`` is low
   * - ``dac_valid``
     - 1
     - out
     - clk
     - east
     - delayed ``tx_valid``
   * - ``hclk``
     - 1
     - in
     - 
     - north
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - async
     - north
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - 
     - in
     - hclk
     - north
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are ignored
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 
     - out
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - 
     - in
     - 
     - south
     - scan shift enable, test mode, chain inputs; hold at 0 in functional use
   * - ``scan_out[7:0]``
     - 8
     - out
     - 
     - south
     - chain outputs; low until scan is inserted

Clocks
------

``clk`` clocks the datapath, the configuration unit and the four SRAMs. Inside
the block, the clock of every datapath unit, of the configuration registers
and, from release 1.1, of every SRAM clock pin passes through a clock gate.
None of these gates can be seen at the ports. Release 1.1 has the ports,
registers, reset values and timing of release 1.0, and nothing on this page
depends on the gates. The SRAM gates take the ungated ``clk``, so the table
window works with the datapath stopped (ENABLE 0). ``scan_mode`` opens every
gate, the SRAM gates included, so hold it low in functional use.

Release 1.2 adds the EVENTS register and changes nothing else on this page.
Its flags also take the ungated ``clk``, so EVENTS can be read and cleared
with the datapath stopped.

The block's clock and SRAM power of release 1.1 are given in the margao-etm
release notes, section Release 1.1, and the clock insertion delay to use at
the top level in the margao-etm integration guide, section Clocks.

Normal operation
----------------

After both resets, the datapath runs (ENABLE resets to 1) and the table banks
hold whatever they held before. Program the shadow bank through the table
window, COMMIT it, program the other bank (now the shadow), and apply FLOOR,
SLEW, DELAY and the fractional-delay coefficients with the next COMMIT. From
then on each sample on ``tx_*`` gives two codes on ``sm_enable`` 32 cycles
later and reappears on ``dac_*`` 32 + DELAY cycles later.

From release 1.2 you can read EVENTS to see whether the programmed values
drive the datapath into its limits, and write back the bits read as 1 to
clear them.

Registers
---------

All registers are 32-bit words at word-aligned offsets of ``haddr``. Only word
accesses (``hsize`` = 2) are supported. Unused bits read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ENABLE
     - RW
     - 1
     - bit 0: the datapath runs. Applied at the next frame boundary. A read
       returns the value last written.
   * - 0x004
     - COMMIT
     - RW
     - 0
     - A write applies the pending set and makes bank ``hwdata[0]`` the active
       bank, at the next frame boundary. A read returns the active bank in bit 0.
       Writing the bank that is already active applies the pending set and
       changes nothing else.
   * - 0x008
     - FLOOR
     - RW
     - 0
     - bits 15:0, U5.11, pending. Trough floor of the shaper output.
   * - 0x00C
     - SLEW
     - RW
     - 0xFFFF
     - bits 15:0, U5.11, pending. Largest change of the shaper output per sample.
   * - 0x010
     - DELAY
     - RW
     - 0
     - bits 8:0, pending. Extra I/Q delay D in samples.
   * - 0x014
     - STATUS
     - RO
     - 
     - bit 0: active bank. bit 1: the datapath runs (ENABLE as applied).
       bits 11:8: ``FD_TAPS``.
   * - 0x020
     - EVENTS
     - RW1C
     - 0
     - bits 2:0, sticky event flags (below). From release 1.2 on.
   * - 0x040 + 4t
     - FD_COEF[t]
     - RW
     - t = 0: 0x4000, else 0
     - bits 15:0, Q2.14, pending; t = 0 to ``FD_TAPS`` - 1.
   * - 0x400 + 4a
     - TABLE[a]
     - RW
     - kept
     - a = 0 to 255: word a of the shadow bank; bits 15:0 value (U5.11), bits
       31:16 slope (signed).

A read of a pending register returns the pending value, which the next COMMIT
applies. The applied values cannot be read back; they equal the pending ones
after each COMMIT. The TABLE window always addresses the shadow bank.

Event flags
~~~~~~~~~~~

EVENTS is present from release 1.2 on. Release 1.1 does not map 0x020 and
answers every access there with ERROR. In both releases 0x018 and 0x01C are
unmapped.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when, on a sample that counts
   * - 0
     - SATURATED
     - the shaper's clip (step 3, ``t = clamp(..., 0, 65535)``) changed the
       interpolated value, at either bound
   * - 1
     - SLEW_LIMITED
     - the slew limit (step 5) changed the step, in either direction
   * - 2
     - RANGE_CLIPPED
     - the fractional-delay clamp to 6141..57347 changed x0 or x1

The specification, section Event flags, gives the edge at which each event
sets its flag and which samples count. Every sample counts for SATURATED and
SLEW_LIMITED, samples with ``tx_valid`` low included, and so does the first
sample after each reset and start, whose step starts from FLOOR.
RANGE_CLIPPED ignores the first samples after each reset and start (12 at
``FD_TAPS`` = 4), whose clamp comes from the filters' reset zeros.

A flag stays set until it is cleared. A write clears each flag written as 1
at the core edge at which the command executes, and leaves the flags written
as 0. A read returns the flags as they stand before the core edge at which it
executes. Of the two resets only ``rst_n`` clears the flags (see Resets).

Responses
~~~~~~~~~

An access is answered with ERROR (two cycles: ``hreadyout`` low with ``hresp``
high, then both high) when:

- ``hsize`` is not 2, or ``haddr[1:0]`` is not zero;
- the offset is not in the table above (FD_COEF beyond ``FD_TAPS`` included,
  and EVENTS in release 1.1);
- it writes STATUS;
- the core is in reset when the access is sent to it, or enters reset while
  it waits for the core.

Every other access is answered OKAY once the core has executed it. IDLE and
BUSY transfers get a zero-wait OKAY and do nothing. Accesses that need the
core (all registers but ERROR cases) take wait states: a register or table
read 5 to 7 and a write 8 to 10, at most 8 and 10 with a ``clk`` period of
1.2 ns, and a COMMIT or ENABLE up to 64 ``clk`` cycles more. ``hburst`` and ``hprot`` are ignored, so bursts work as sequences
of single accesses.

Timing of COMMIT and ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core counts its own clock edges from the end of its reset. Core edge 0 is
the fifth rising edge of ``clk`` after ``rst_n`` rises (with ``rst_n`` rising
clear of an edge), and frame boundaries are core edges 0, 64, 128 and so on.
A COMMIT or ENABLE that reaches the core before boundary 64k takes effect at
64k and is answered after it.

- The first sample after ``rst_n`` is the one on ``tx_*`` at core edge 1.
- New FLOOR, SLEW, coefficients and bank: the samples that the affected stage
  processes at datapath edge 64m or later use them; the specification lists
  the stage of each value. Datapath edge e is core edge 64k + 1 + e, counted
  from the boundary 64k at which the datapath last started.
- New DELAY: I/Q samples captured by the output select at datapath edge
  64m + 7 or later are delayed by the new value, earlier ones by the old one.
- ENABLE written 0: the outputs carry the safe code from core edge 64k + 1.
- ENABLE written 1 while stopped: the first sample is the one on ``tx_*`` at
  core edge 64k + 1, processed exactly as after a reset (fill from zero, errors
  at one half, slew register at the applied FLOOR, pointer at zero, delay line
  empty).
- ENABLE written 1 while the datapath runs, or 0 while it is stopped, changes
  nothing.

The safe code is every ``sm_enable`` bit low, ``dac_valid`` low and ``dac_i``
and ``dac_q`` zero. The outputs also carry it from a reset or start until the
first sample arrives (32 cycles for ``sm_enable``, 32 + DELAY for ``dac_*``).

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - core (``clk``)
     - AHB side (``hclk``)
   * - ``rst_n`` alone
     - Datapath, registers, EVENTS flags and bank select return to their
       reset values; the table contents are kept. Outputs go to the safe
       code within 4 ``clk`` edges of the fall and stay there until the
       first sample after reset arrives.
     - Accesses that need the core get ERROR if they are sent to it from 4
       ``hclk`` edges after the fall until 4 ``hclk`` edges after ``rst_n``
       rises. An access waiting for the core when ``rst_n`` falls gets
       ERROR.
   * - ``hresetn`` alone
     - Keeps running and keeps its registers and EVENTS flags. A command in
       flight completes.
     - The slave returns to idle. From the first ``hclk`` edge after
       power-up, ``hreadyout`` is high while ``hresetn`` is low (except in the
       edge of the fall, if an address phase ended at the edge before it;
       that access is dropped). No command is sent until the acknowledge has been low for 40 ``hclk``
       cycles after the slave's release; an access in that time takes wait
       states.
   * - ENABLE written 0
     - Datapath held in reset, then its clock stopped; outputs safe. The
       EVENTS flags are kept, and none is set until the datapath runs again.
       An event whose flag edge is core edge 64k + 1, where the datapath
       reset takes effect, still sets its flag.
     - Normal.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - COMMIT and table writes or reads
     - Executed in bus order. An access after a COMMIT addresses the new shadow
       bank, one before it the old one; the COMMIT is answered only after it
       has taken effect.
   * - pending-register write and COMMIT
     - A write before the COMMIT is applied by it; one after waits for the
       next COMMIT.
   * - DELAY or coefficient change mid-stream
     - Takes effect at the edges given above; no output is computed from a
       mixture of two coefficient sets in one stage, and each I/Q sample is
       delayed by either the old or the new D.
   * - ENABLE and COMMIT
     - Each waits for its own boundary, in bus order, so an ENABLE written
       after a COMMIT takes effect at least one boundary later than it.
   * - a command and ``rst_n``
     - A command that the core had not acknowledged when ``rst_n`` fell is
       answered ERROR. It may or may not have been executed; if it was, the
       reset returns its register to the reset value, and a table write keeps
       its data, so a retry is harmless. A command is never executed after the
       reset that killed it. A command that the core had acknowledged is
       executed and answered OKAY, or ERROR if the slave sees the reset
       before the acknowledge.
   * - a command and ``hresetn``
     - The slave sends a write to the core three ``hclk`` edges after it
       takes the command word, and drops it if it sees ``hresetn`` before
       then; it sends a read at once. A write taken at or after the fall of
       ``hresetn`` is never sent, whatever the phase of the fall, and one
       already sent completes in the core. The target therefore holds its old
       value or the written one, and the bus sees no response. A read changes
       nothing in the core, so one that ``hresetn`` cuts off leaves every
       register as it was. The first access after the slave's release is
       executed only after the guard, and its response is its own.
   * - a short ``hresetn`` pulse
     - Where the master restarts before the slave's retimed reset has acted,
       the slave holds the restarted access and answers it after the guard.
       A restarted write executes once, after the guard. A restarted read may
       also execute before the guard, which changes nothing.
   * - an EVENTS write and an event at the same core edge
     - The event wins: its flag is set after that edge, whether or not the
       write cleared it.
   * - an EVENTS read and an event at the same core edge
     - The read returns the flag as it was before that edge; the next read
       returns the event.
   * - access in the first cycle after ``rst_n`` ends
     - Gets ERROR until the slave sees the core out of reset (4 ``hclk`` edges
       after the rise), then executes normally.
   * - access in the first cycle after ``hresetn`` ends
     - Its address phase is kept, ``hreadyout`` stays low, and it executes
       once the slave is released and the guard has passed. If ``rst_n``
       pulses before the guard has passed, the access is executed if the
       slave sees the core out of reset when the guard ends, and answered
       ERROR otherwise.
   * - ENABLE and table or EVENTS access
     - Independent: the table can be written and read, and EVENTS read and
       cleared, with the datapath stopped.
