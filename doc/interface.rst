.. ----------------------------------------------------------------------------
.. interface.rst  Steppe-EQF ports, registers and protocols
.. ----------------------------------------------------------------------------

====================================
Steppe-EQF interface specification
====================================


1 Interfaces
============

Steppe-EQF receives reference and test pixels on an AXI4-Stream slave, drives
the fitted coefficients on a 144-bit bus with a valid pulse, and is controlled
over a 32-bit AHB-Lite slave. The stream and the coefficient bus run on
``core_clk``, and the AHB-Lite slave runs on ``hclk``. The two clocks are
asynchronous. The function behind the ports is given in the Steppe-EQF
specification.


2 Ports
=======

The ports are listed in the next table for LANES = 2. Every input and output is
active high unless its name ends in ``_n`` or is ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 8 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``s_axis_tdata``
     - 16 x LANES
     - in
     - ``core_clk``
     - west
     - One reference and one test pixel per lane (section 3)
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - west
     - A beat is present
   * - ``s_axis_tuser``
     - 1
     - in
     - ``core_clk``
     - west
     - First beat of a line
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - west
     - Last beat of a swath
   * - ``s_axis_tready``
     - 1
     - out
     - ``core_clk``
     - west
     - The block accepts beats
   * - ``coef_data``
     - 144
     - out
     - ``core_clk``
     - east
     - Nine Q2.14 coefficients (section 4)
   * - ``coef_valid``
     - 1
     - out
     - ``core_clk``
     - east
     - One-cycle pulse at the end of every solve
   * - ``coef_fault``
     - 1
     - out
     - ``core_clk``
     - east
     - The last solve faulted
   * - ``hsel``
     - 1
     - in
     - ``hclk``
     - south
     - Slave select
   * - ``haddr``
     - 12
     - in
     - ``hclk``
     - south
     - Byte address
   * - ``htrans``
     - 2
     - in
     - ``hclk``
     - south
     - Transfer type
   * - ``hwrite``
     - 1
     - in
     - ``hclk``
     - south
     - Write when high
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - south
     - Transfer size
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - south
     - Write data
   * - ``hready``
     - 1
     - in
     - ``hclk``
     - south
     - The previous transfer on the bus has completed
   * - ``hreadyout``
     - 1
     - out
     - ``hclk``
     - south
     - This slave completes its data phase
   * - ``hresp``
     - 1
     - out
     - ``hclk``
     - south
     - ERROR response when high
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - south
     - Read data
   * - ``core_clk``
     - 1
     - in
     -
     - south
     - Core clock, 941 ps
   * - ``core_rst_n``
     - 1
     - in
     - none
     - south
     - Core reset, asserted asynchronously
   * - ``hclk``
     - 1
     - in
     -
     - south
     - Fabric clock, 2.5 ns
   * - ``hresetn``
     - 1
     - in
     - none
     - south
     - Fabric reset, asserted asynchronously
   * - ``scan_en``
     - 1
     - in
     - none
     - south
     - Scan shift when high, constant in each mode
   * - ``scan_in``
     - 8
     - in
     - both
     - south
     - Scan chain inputs, in scan shift
   * - ``scan_out``
     - 8
     - out
     - both
     - south
     - Scan chain outputs, in scan shift

The port timing budgets are given in the specification, section 18.2.


3 Pixel stream
==============

A beat is accepted at a rising edge of ``core_clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. ``s_axis_tready`` is high whenever the core
is out of reset and holds a configuration, so the block never applies
back-pressure. ``s_axis_tvalid`` may stay low for any number of cycles between
any two beats, and after the last beat of a swath.

A beat carries LANES adjacent pixels of one line. A beat at column x carries
columns x to x + LANES - 1, and lane 0 carries the leftmost column. The lanes
are packed as the next table shows.

=========================  =====================================
Bits of ``s_axis_tdata``   Content
=========================  =====================================
[7:0]                      Lane 0 reference pixel (column x)
[15:8]                     Lane 0 test pixel (column x)
[23:16]                    Lane 1 reference pixel (column x + 1)
[31:24]                    Lane 1 test pixel (column x + 1)
=========================  =====================================

In general lane l carries its reference pixel in bits [16l+7:16l] and its test
pixel in bits [16l+15:16l+8]. The stream has no TKEEP, TSTRB, TID or TDEST.

``s_axis_tuser`` is high on the first beat of every line, and ``s_axis_tlast``
is high on the last beat of a swath. A swath has at least 3 lines, and its
lines all have the same width W, any multiple of LANES from 64 to 4,096
pixels. The next accepted beat after ``s_axis_tlast`` starts a new swath. A
swath that breaks these rules is discarded and sets FRAMING_ERROR, as given in
the specification, section 9.


4 Coefficient bus
=================

Coefficient c[i], for i = 0 to 8, is a signed Q2.14 number in
``coef_data[16i+15:16i]``. It belongs to the window position (row, column) =
(i / 3, i mod 3), where row 0 is the oldest line and column 0 the leftmost.

``coef_valid`` is high for one cycle at the end of every solve, and
``coef_fault`` is updated in the same cycle. ``coef_fault`` is high after a
solve that faulted, and then ``coef_data`` keeps the coefficients of the last
solve that did not. Apart from reset, ``coef_data`` and ``coef_fault`` change only
at the edge that raises ``coef_valid``, and hold between pulses. Two pulses are at least
1,332 cycles apart. The bus has no back-pressure. Core reset sets
``coef_data``, ``coef_valid`` and ``coef_fault`` to 0.


5 AHB-Lite slave
================

5.1 Transfers and responses
---------------------------

A transfer starts when ``hsel`` and ``hready`` are high and ``htrans`` is
NONSEQ or SEQ at a rising edge of ``hclk``. Its data phase is the following
cycle, and it completes at the first rising edge at which ``hreadyout`` is
high. SEQ transfers are treated as NONSEQ.

A word access (``hsize`` = 2, ``haddr[1:0]`` = 0) to a mapped address, that is
a read of any register or a write to a register marked RW, gets an OKAY
response with zero wait states. ``hreadyout`` is high and ``hresp`` low in its
data phase, a read returns its data on ``hrdata`` in that cycle, and a write
takes ``hwdata`` at the end of it.

Every other transfer gets the two-cycle ERROR response. This covers any other
``hsize``, an unaligned address, an unmapped address (0x040 to 0xFFC) and a
write to a read-only register. In the first cycle ``hreadyout`` is low and
``hresp`` high, and in the second both are high. A refused write changes
nothing, and the ``hrdata`` of a refused read has no meaning. A refused read
copies nothing into the result shadow. IDLE and BUSY
transfers, and cycles with ``hsel`` low, get a zero-wait OKAY and have no
effect.

The address phase of a transfer that follows an ERROR is sampled only at the
end of the second ERROR cycle, when ``hready`` is high. A transfer that the
master still drives then is performed normally, and one that it changed to IDLE
in the first ERROR cycle is not performed.

5.2 After reset
---------------

While ``hresetn`` is low, ``hresp`` is low, and ``hreadyout`` is high from the
first ``hclk`` edge after ``hresetn`` falls. It rises at the fall itself unless
a transfer sampled at the end of an earlier reset is held in its wait state
(below). The address
phase is captured at every rising edge with ``hready`` high, including the first
edge after ``hresetn`` rises. The internal fabric reset ends at the second
``hclk`` edge after that rise. A transfer whose address phase is sampled at the
first or the second edge is held in its data phase for exactly one wait state
(``hreadyout`` low, ``hresp`` low) and is then performed. A transfer sampled at
the third edge or later gets zero wait states.

While ``core_rst_n`` alone is low, every AHB-Lite transfer completes normally,
and STATUS.CORE_RESET reads 1.


6 Registers
===========

6.1 Register map
----------------

The registers are in the fabric domain. Bits not listed read 0, and writes to
them are ignored. The map is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 16 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4551_4600 + LANES
     - Block identity and lane count
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0030
     - [0] ENABLE, [6:4] K_MINUS_1 (k = K_MINUS_1 + 1)
   * - 0x008
     - LOAD
     - RW
     - 0x0000_0000
     - Diagonal load, FP32 bit pattern
   * - 0x00C
     - COMMAND
     - RW
     - 0x0000_0000
     - [0] CLEAR_LAGS, [1] CLEAR_FLAGS
   * - 0x010
     - STATUS
     - RO
     - 0, live bits aside
     - Flags (section 6.2)
   * - 0x014
     - WIDTH
     - RO
     - 0x0000_0000
     - [12:0] W measured on the first line of the latest swath that started
       with ENABLE 1, loaded when the second line starts
   * - 0x018
     - SWATH_COUNT
     - RO
     - 0x0000_0000
     - Count of the last swath folded into the lag store
   * - 0x01C
     - CONFIG_COUNT
     - RO
     - 0x0000_0000
     - Count of the first folded swath that used the newest configuration
   * - 0x020
     - RESULT_COUNT
     - RO
     - 0x0000_0000
     - Count of the last swath that the newest solve covers. A read copies
       the result set into the shadow registers (section 7)
   * - 0x024
     - RESULT_STATUS
     - RO, shadow
     - 0x0000_0000
     - [0] FAULT and [7:4] FAULT_COLUMN of that solve (section 6.3)
   * - 0x028
     - COEF_0_1
     - RO, shadow
     - 0x0000_0000
     - [15:0] c0, [31:16] c1
   * - 0x02C
     - COEF_2_3
     - RO, shadow
     - 0x0000_0000
     - [15:0] c2, [31:16] c3
   * - 0x030
     - COEF_4_5
     - RO, shadow
     - 0x0000_0000
     - [15:0] c4, [31:16] c5
   * - 0x034
     - COEF_6_7
     - RO, shadow
     - 0x0000_0000
     - [15:0] c6, [31:16] c7
   * - 0x038
     - COEF_8
     - RO, shadow
     - 0x0000_0000
     - [15:0] c8
   * - 0x03C
     - RESIDUAL
     - RO, shadow
     - 0x0000_0000
     - Residual energy of that solve, FP32

CTRL and LOAD read back the values written. A write of 1 to a COMMAND bit
requests that command. A write of 0 to a COMMAND bit requests nothing, but the
write still starts a configuration transfer (section 8). COMMAND reads 1 for each
command that has not yet been copied into a configuration transfer. The counts
are 32 bits wide and wrap. The coefficients are 16-bit two's complement.
After a faulted solve the shadow coefficients and RESIDUAL keep the values of
the last solve that did not fault, while RESULT_COUNT, FAULT and FAULT_COLUMN
describe the faulted solve. The counts and their use are defined in the specification,
section 8.

6.2 STATUS
----------

The STATUS fields are listed in the next table. CORE_RESET and CONFIG_BUSY are
live fabric signals, and the others are copies of core state carried by the
status transfer.

=====  ==============  ==================================================
Bit    Field           Meaning
=====  ==============  ==================================================
0      CORE_RESET      The core domain is in reset. Reads 1 from the fall of
                       ``core_rst_n`` until the second ``hclk`` edge after
                       it rises
1      CONFIG_BUSY     A configuration transfer is in flight or pending
2      CONFIGURED      The core holds a configuration since its reset
4      FRAMING_ERROR   Sticky, a swath broke the framing rules
5      OVERFLOW        Sticky, an accumulator overflowed in a swath
6      CLEAR_PENDING   A captured CLEAR_LAGS waits for a valid swath
8      SOLVED          A solve has ended since core reset
9      LAST_FAULT      The newest solve that the status carried faulted
                       (from revision 1.6)
=====  ==============  ==================================================

Bits [31:10], 7 and 3 read 0. WIDTH holds a meaningful value only for a
swath whose first line met the framing rules.

LAST_FAULT is the FAULT of the result set that the status transfer carried
last, so software that polls STATUS learns whether the newest solve faulted
without reading RESULT_COUNT. It reads 1 from the status transfer that
carries a faulted solve until one carries a solve that did not fault. It
reads 0 before the first solve's status arrives and in a reset of either
domain. After a fabric reset alone it returns with the next status transfer
of the core. After a core reset it reads 0 until a solve faults, because the
core's reset clears its result. A STATUS read copies nothing into the result
shadow, and RESULT_STATUS keeps describing the solve that the last
RESULT_COUNT read named.

6.3 RESULT_STATUS
-----------------

The RESULT_STATUS fields are listed in the next table. Both belong to the
solve that the last RESULT_COUNT read named (section 7). FAULT_COLUMN was added
in revision 1.1, and in release 1.0 bits [7:4] read 0.

=====  ==============  ==================================================
Bits   Field           Meaning
=====  ==============  ==================================================
0      FAULT           The solve faulted (specification, section 6.4)
7:4    FAULT_COLUMN    Column 0 to 8 of the first pivot that is not above
                       +0, or 15 where an earlier result or the pivot
                       itself was an infinity or NaN, as the
                       specification gives in section 6.4. 0 when FAULT
                       is 0
=====  ==============  ==================================================

A faulted solve at column 0 and a solve that did not fault both read
FAULT_COLUMN as 0, and FAULT tells them apart. Bits [3:1] and [31:8] read 0.


7 Result set
============

RESULT_COUNT, RESULT_STATUS, the five COEF registers and RESIDUAL form the
result set of one solve. A read of RESULT_COUNT returns the newest count and,
in the same cycle, copies the whole set into shadow registers. The other seven
registers return the shadow copy. Software must therefore read RESULT_COUNT
first and the other words afterwards, in any order. Every word then belongs to
the solve that RESULT_COUNT names, however many status transfers arrive
between the reads. A read of a shadow register without a RESULT_COUNT read
before it returns the set copied at the last RESULT_COUNT read, or 0 after a
fabric reset.

A solve is visible in RESULT_COUNT at most 19 ns (derived from the handshake as four core cycles and six hclk cycles, not measured) after its
``coef_valid`` pulse. Every copy of core state in STATUS, WIDTH and the counts
shows a change of the core at most 19 ns after the core edge that makes it.
For a solve, that edge raises ``coef_valid``.


8 Configuration transfers
=========================

A write to CTRL, LOAD or COMMAND is sent to the core by a configuration
transfer, which carries ENABLE, K_MINUS_1, LOAD and the pending commands
together. The core captures the transfer at most 5.32 ns (one hclk cycle and three
core cycles) after the write's data phase, and a STATUS read whose address
phase is sampled four hclk cycles (10 ns) or more after it returns CONFIG_BUSY
0, when no other transfer is in flight. The core applies ENABLE, k and the load
from the next swath that starts after the capture, and CONFIG_COUNT then names
the first such swath that is folded. CLEAR_FLAGS acts at the capture, and
CLEAR_LAGS at the update of the first valid swath that starts after it, as
given in the specification, section 8.

To change several fields for the same swath, software clears ENABLE, writes
the new values, and then sets ENABLE again. Swaths that start in between are
dropped.


9 Resets
========

The minimum length of each reset and the effect of each reset alone are given
in the specification, section 11.2. The following rules are seen at the ports:

* While ``core_rst_n`` is low, ``s_axis_tready`` is low. After the release of
  ``core_rst_n`` (and of ``hresetn``, if it was also low), the configuration
  held in the registers is sent again, and ``s_axis_tready`` rises at most
  10.32 ns (three hclk cycles and three core cycles) after the later release. The first swath then uses that
  configuration. Software need not write it again.
* While ``hresetn`` alone is low, the stream, the solver and the coefficient
  bus run on. After its release the registers hold their reset values, which
  are sent to the core as a configuration, so swaths that start after their
  capture are dropped until ENABLE is set again. Status is sent again, and the
  status registers read 0 until it arrives, at most 16.3 ns (derived as five hclk cycles and four core cycles, not measured)
  after the release.
* A swath in progress when ``core_rst_n`` falls is lost. The first beat
  accepted after ``s_axis_tready`` rises starts a new swath and must carry
  ``s_axis_tuser``.


10 Requests that meet
=====================

The next table gives the outcome wherever two requests meet on one address or
resource. Where the outcome depends on the phase between the clocks, the
order is free and both outcomes are stated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration write during a configuration transfer
     - The register takes the new value at once and reads it back. The
       transfer in flight is not changed. A pending bit raises a new transfer
       after the acknowledge, carrying the register values at that time.
   * - Configuration write during a swath
     - The swath keeps the configuration it started with. The new values
       apply from the next swath that starts after the capture.
   * - Two configuration writes back to back
     - Both registers take their values in write order. The second write
       either joins the transfer started by the first or is sent in the next
       one, and the order is free. A swath that starts between the two
       captures uses the first value and the older value of the other field.
       The last capture holds both.
   * - Command written during a transfer
     - The COMMAND bit is set and reads 1, and it is sent in the next
       transfer, after which it reads 0. Two writes of the same command
       before it is sent act as one.
   * - COMMAND read while its transfer starts
     - The read returns the bit before or after the copy, and the order is
       free. The command is sent once.
   * - Swath that ends during a solve
     - The swath is folded into the lag store, after the conversion if the
       solve is converting. One solve is queued and starts with the newest
       lags when the running one ends. Further swaths that end meanwhile join
       the queued solve, and RESULT_COUNT tells which swaths a result covers.
   * - Swath that ends during an update
     - A valid swath cannot, because it ends at least 96 beats after the
       swath before it and the update ends within 90 cycles. A discarded
       swath only clears the accumulators and leaves the update alone.
   * - CLEAR_LAGS during an update or during a swath
     - The running update and the swath in progress fold normally.
       CLEAR_PENDING is set, and the first valid swath that starts after the
       capture is folded as R = A.
   * - Valid swaths back to back after CLEAR_LAGS
     - Only the first swath that starts with ENABLE 1 after the capture is
       folded as R = A, however soon the next one starts. If that swath is
       discarded, the clear passes to the swath in progress, or else to the
       next swath that starts with ENABLE 1.
   * - LOAD change during a solve
     - The running solve keeps the load latched at its start, and a queued
       solve uses the load of the last swath folded before it starts. The
       new load first acts in the solve that covers the first swath started
       after its capture, which CONFIG_COUNT names.
   * - CLEAR_FLAGS captured in the cycle in which a flag is set
     - The flag may end set or clear, and the order is free.
   * - Capture in the cycle in which a swath starts
     - The swath uses the old or the new configuration, and the order is
       free. CONFIG_COUNT names the first folded swath that used the new one.
   * - Reset of either domain during a configuration or status transfer
     - Both halves of the handshake are reset, and the transfer register
       keeps its value. The core captures nothing or, where the capture races
       the reset, the whole transfer in flight, and the fabric likewise
       captures nothing or a whole status set. After the release the
       configuration held in the registers is sent again, and so is the
       status. No partial configuration is ever applied.
       A command that the cancelled transfer carried is not sent again.
   * - ``core_rst_n`` during a stream beat
     - ``s_axis_tready`` falls with the reset, and a beat is accepted only at
       an edge at which it is still high. The swath in progress is lost.
   * - ``hresetn`` during a stream beat
     - No effect on the stream.
   * - ``hresetn`` during an AHB-Lite data phase
     - The transfer is abandoned, and ``hreadyout`` is high and ``hresp``
       low from the first ``hclk`` edge after ``hresetn`` falls until the
       release (section 5.2). A write in that data phase has no effect
       beyond the reset.
   * - ``core_rst_n`` during an AHB-Lite data phase
     - The transfer completes normally. A write is kept and sent after the
       release.
   * - AHB-Lite transfer in the first cycle after ``hresetn`` rises
     - Held with wait states and then performed (section 5.2).
   * - ERROR followed by a pipelined transfer
     - The following transfer is sampled at the end of the second ERROR
       cycle and performed normally, unless the master changed it to IDLE
       (section 5.1).
   * - Status transfer between the reads of a result set
     - The reads return the shadow copy, so every word belongs to the solve
       named by RESULT_COUNT.
   * - RESULT_COUNT read while a status transfer arrives
     - The read returns and copies either the whole set before the transfer
       or the whole set after it, and the order is free. The set is never
       mixed.


11 Revisions
============

The next table lists the revisions of this interface specification.
Revision 1.1 belongs to release 1.1 and adds one register field. The ports,
their timing and every other register are those of revision 1.0.

========  ===========  ======================================================
Revision  Release      Change
========  ===========  ======================================================
1.0       1.0          First release
1.1       1.1          RESULT_STATUS.FAULT_COLUMN, bits [7:4] (sections 6.1,
                       6.3 and 7)
1.6       1.6          STATUS.LAST_FAULT, bit 9 (section 6.2)
1.8       1.8          ``hresp`` low in a fabric reset (section 5.2), the
                       clear of swaths back to back and captures that race
                       a reset (section 10)
1.9       1.3, 1.4     Sections 5.2 and 10 as in revision 1.8, with the
                       register map of revision 1.1
========  ===========  ======================================================

Releases 1.2 and 1.5 keep revision 1.1. Revision 1.6 belongs to release
1.6, a metal-only change of release 1.5, and adds STATUS.LAST_FAULT. Every
port and its timing, every other register and field, every response and
every latency in cycles are those of revision 1.1, and the ID register
reads as before. Release 1.7 keeps revision 1.6.

Revision 1.8 belongs to release 1.8. It states the rules of sections 5.2
and 10 that releases 1.0 to 1.2 and 1.5 to 1.7 break: ``hresp`` can read 1
after the first ``hclk`` edge of a fabric reset, valid swaths that follow a
clearing swath within 29 idle cycles are cleared too, and a capture that
races a reset of the other domain can take a reset or torn transfer. The
ports, their timing, the register map and the ID register are those of
revision 1.6.

Revision 1.9 belongs to releases 1.3 and 1.4, which meet sections 5.2 and
10 as release 1.8 does and keep the register map of revision 1.1, without
STATUS.LAST_FAULT. Release 1.4 holds the line buffer in three 256x128 SRAMs
in place of six 256x64 SRAMs, as the specification gives in sections 10.2
and 10.3, and changes nothing at the ports. Every port, its timing at a
``core_clk`` of 941 ps (833 ps in release 1.3), every register with its
reset value and every latency in cycles are those of release 1.1. Lines of
64 to 4,096 pixels are accepted as before (section 3). The ID register reads
as in release 1.1, so software cannot tell releases 1.1, 1.3 and 1.4
apart.
