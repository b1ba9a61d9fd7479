==============
DENC interface
==============

1 Ports
=======

The ports of ``denc`` are listed below. Each port other than the clocks and
resets is sampled or driven on the rising edge of the clock named. Apart from
the reset pins, which gate the handshake outputs (section 6.3), no input
reaches an output through logic alone. Outputs are driven from flip-flops,
either directly or through logic that only flip-flops feed, and otherwise
change only after a clock edge. ``m_dict_data`` is selected from two output
registers by a registered read pointer, and the line outputs other than
``m_line_tvalid`` from the entries of the line queue by registered head and
upper pointers.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 8 12 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register clock, 500 MHz, rising with every other rising edge of
       ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - none
     - south
     - core reset, active low, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - south
     - register reset, active low, asserted asynchronously
   * - ``s_row_tvalid``
     - in
     - 1
     - core
     - west
     - row valid
   * - ``s_row_tready``
     - out
     - 1
     - core
     - west
     - row ready
   * - ``s_row_tdata``
     - in
     - 512
     - core
     - west
     - row (section 2)
   * - ``s_row_tlast``
     - in
     - 1
     - core
     - west
     - last row of a page
   * - ``m_line_tvalid``
     - out
     - 1
     - core
     - east
     - line valid
   * - ``m_line_tready``
     - in
     - 1
     - core
     - east
     - line ready
   * - ``m_line_tdata``
     - out
     - 512
     - core
     - east
     - two records (section 4)
   * - ``m_line_tkeep``
     - out
     - 64
     - core
     - east
     - full or half line
   * - ``m_line_tdest``
     - out
     - 4
     - core
     - east
     - partition
   * - ``m_line_tuser``
     - out
     - 3
     - core
     - east
     - page flags on the last line of a page
   * - ``m_line_tlast``
     - out
     - 1
     - core
     - east
     - last line of a page
   * - ``m_dict_valid``
     - out
     - 1
     - core
     - east
     - dictionary entry valid
   * - ``m_dict_ready``
     - in
     - 1
     - core
     - east
     - dictionary entry ready
   * - ``m_dict_data``
     - out
     - 272
     - core
     - east
     - dictionary entry (section 5)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - cfg
     - south
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - cfg
     - south
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - cfg
     - south
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg
     - south
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg
     - south
     - write strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - cfg
     - south
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg
     - south
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - cfg
     - south
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - cfg
     - south
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - cfg
     - south
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg
     - south
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg
     - south
     - read response
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 12
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - south
     - scan chain outputs, low until the chains are stitched

2 Rows
======

A row is one beat of ``s_row_tdata``, with the fields below.

.. list-table:: Row
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 255:0
     - key, byte 0 in bits 7:0
   * - 447:256
     - 24 column bytes, byte 0 in bits 263:256
   * - 453:448
     - key length, 1 to 32
   * - 511:454
     - ignored

Key bytes at and beyond the length are ignored. A length of 0 or above 32
makes the row invalid. It is still recorded, uncoded and with flag bit 2 in
its page. ``s_row_tlast`` marks the last row of a page. A page is made of the
rows after the previous ``s_row_tlast`` row (or after reset) up to and
including the next one.

3 Records
=========

Every accepted row produces one 256-bit record with the fields below.

.. list-table:: Record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 10:0
     - code, 0 when uncoded
   * - 11
     - uncoded
   * - 15:12
     - zero
   * - 207:16
     - the 24 column bytes as received, byte 0 in bits 23:16
   * - 255:208
     - row index within the page, 48 bits, 0 for the first row of a page

The decision that sets the code and the uncoded bit is given in the DENC
specification, section 2.3.

4 Lines
=======

A line carries the records of one partition and one page, as listed below.

.. list-table:: Line
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Content
   * - ``m_line_tdata[255:0]``
     - the older record
   * - ``m_line_tdata[511:256]``
     - the younger record, or zero in a half line
   * - ``m_line_tkeep``
     - ``64'hFFFF_FFFF_FFFF_FFFF`` for a full line,
       ``64'h0000_0000_FFFF_FFFF`` for a half line
   * - ``m_line_tdest``
     - partition, ``hash[31:28]`` of the rows (DENC specification,
       section 2.1)
   * - ``m_line_tlast``
     - 1 on the last line of a page, 0 on other lines
   * - ``m_line_tuser``
     - page flags on the last line of a page, 0 on other lines

The page flags are the OR over all rows of the page of the bits below.

.. list-table:: Page flags
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - A row of the page was uncoded because
   * - 0
     - the dictionary was full
   * - 1
     - its bucket was full, or its fingerprint aliased another key
   * - 2
     - its length was invalid

Lines obey these rules:

* The records of one partition are paired in acceptance order, the first with
  the second, the third with the fourth, and so on within each page.
* A line never holds records of two pages or two partitions.
* In the middle of a page a partition sends only full lines. At a page end
  each partition with one record of that page left sends it as a half line.
* Every line of a page leaves before any line of the next page.
* Within a page the lines of one partition leave in order. The order between
  partitions is free.
* A complete line may wait until another line of its page is ready or the
  page ends, so that the last line of the page can be marked.

5 Dictionary entries
====================

One entry leaves on ``m_dict_data`` for each new key, with the fields below.

.. list-table:: Dictionary entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 255:0
     - key, zero-padded beyond its length, byte 0 in bits 7:0
   * - 266:256
     - code
   * - 271:267
     - length minus one

Entries leave in code order, counting from 0 after reset and again after each
clear. A key that is left uncoded produces no entry.

Cycle 1 is the cycle after the rising edge that accepts a row on ``s_row``. A
row that is admitted in cycle 2 (DENC specification, section 3) and inserts a
new key has its entry offered on ``m_dict_data`` from cycle 8, when no earlier
entry is still waiting on the port. Each cycle that the row waits for
admission delays the entry by one cycle. The entry leaves from one of two
output registers at the east edge, but the key keeps its window entry until
the port has accepted the entry, so the output registers add no room for new
keys on a stalled stream (section 8).

6 Handshakes
============

6.1 Streams
-----------

The row and line ports follow AXI4-Stream, and the dictionary port follows the
same valid and ready rules. A transfer completes on a rising edge with valid
and ready both high. Once the block raises ``m_line_tvalid`` or
``m_dict_valid``, it holds the valid and the data steady until the transfer
completes, unless its reset pin falls. No valid output of the block waits for
ready, and ``s_row_tready`` does not depend on ``s_row_tvalid``. The data
outputs of a stream carry no meaning while its valid is low.

``s_row_tready`` is low from reset until the 256-cycle sweep that follows a
core reset has ended. After ``core_rst_n`` rises, ``s_row_tready`` rises on
the 261st rising edge of ``core_clk``, so the first row can be accepted on the
262nd. The count is four edges to leave reset, 256 sweep cycles and one for
the ready flip-flop.

After the sweep, ``s_row_tready`` is low exactly in the cycles in which three
accepted rows wait for admission, one in the TAG_RD register and two in the
ingest. Rows wait during table-write cycles, during a clear (DENC
specification, section 7) and while an admission credit is held (DENC
specification, section 4.1). The block therefore accepts three rows beyond the
last admitted row before it holds ``s_row_tready`` low.

6.2 AXI4-Lite
-------------

The register port is an AXI4-Lite slave on ``cfg_clk`` with 8-bit byte
addresses and 32-bit data, without PROT signals. Only address bits 7:2 are
decoded, so a read or write of address 0x07 reaches CTRL. The slave takes the
write address and the write data independently or together and holds one write
and one read. After it accepts a write address, it accepts no further write
address until the write response has been accepted, and the same holds for
write data. ``s_axil_arready`` stays low from an accepted read address until
the read response has been accepted. BVALID and RVALID stay high until they
are accepted.

A write takes effect, and ``s_axil_bvalid`` rises, on the first rising edge of
``cfg_clk`` after both its address and its data have been accepted.

The read address is decoded in the ``cfg_clk`` cycle after the edge that
accepts it, and ``s_axil_rvalid`` rises on the next edge. The read returns
the state given in section 7.

The responses are given below.

.. list-table:: Responses
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - read of a mapped register
     - register value, OKAY (``2'b00``)
   * - write of CTRL
     - OKAY
   * - write of a read-only register
     - ignored, OKAY
   * - read of an unmapped address
     - data 0, SLVERR (``2'b10``)
   * - write of an unmapped address
     - ignored, SLVERR

WSTRB is ignored, except that a write of CTRL.CLEAR needs ``wstrb[0]`` high.

6.3 Reset at the ports
----------------------

While a reset pin is low, and until its domain is out of reset, all
handshake outputs of that domain are low and the matching inputs are ignored. A
valid or ready output falls as soon as the pin falls, between clock edges if
need be, and no transfer completes. A domain is out of reset from the fourth
rising edge of its clock after its pin rises. ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` rise on that edge, so the first
register transfer can complete on the fifth. The minimum length of a reset and
its effect on the other domain are given in the DENC specification, section 8.

7 Registers
===========

The register map is listed below. Counters are 32 bits wide, wrap, count in
the core domain and are reset by the core reset only. CTRL and STATUS show
state of the core domain as well, so a configuration reset leaves every
register value unchanged.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ID
     - RO
     - 0x44454E43
     - "DENC" in ASCII
   * - 0x04
     - CTRL
     - RW
     - 0x00000000
     - bit 0 CLEAR, other bits read 0
   * - 0x08
     - STATUS
     - RO
     - 0x00000001
     - state of the core (fields below)
   * - 0x0C
     - ROWS
     - RO
     - 0
     - rows accepted on ``s_row``
   * - 0x10
     - NEW_KEYS
     - RO
     - 0
     - codes issued since reset, not reset by a clear
   * - 0x14
     - UNCODED
     - RO
     - 0
     - rows left uncoded, invalid lengths included
   * - 0x18
     - PAGES
     - RO
     - 0
     - pages whose last row has been admitted
   * - 0x1C
     - FLAGGED
     - RO
     - 0
     - pages whose last line left with a nonzero ``m_line_tuser``
   * - 0x20
     - LINES
     - RO
     - 0
     - lines sent on ``m_line``, full and half
   * - 0x24
     - CLEAR_PAGES
     - RO
     - 0
     - PAGES as it was when the last clear started
   * - 0x28
     - PARAMS
     - RO
     - ``WINDOW_DEPTH``
     - bits 3:0 ``WINDOW_DEPTH``, other bits 0

Addresses 0x2C to 0xFF are unmapped. Bits that the tables do not list read
as 0, and writing them has no effect. PAGES counts a page when its last row is
admitted, which can be a few cycles after the row is accepted and is later
while a clear or the reset sweep holds admission. A page whose last row waits
in the ingest behind a clear is therefore not yet counted. CLEAR_PAGES includes
the page whose end let the clear start.

A counter read counts the events that took place on or before the second
rising ``core_clk`` edge ahead of the edge that accepts the read address, and
all 32 bits come from one edge. For ROWS an event is a row accepted on
``s_row``, for LINES a line accepted on ``m_line``, and for FLAGGED such a
line that ends its page with a nonzero ``m_line_tuser``. Each takes place on
the edge that completes the transfer. For NEW_KEYS and UNCODED an event takes
place on the edge that ends the row's RESOLVE cycle, and for PAGES on the edge
that ends the admission cycle of the page's last row. STATUS.CODES counts on
the NEW_KEYS edge. A read of STATUS, CTRL or CLEAR_PAGES returns the core
state of the ``core_clk`` cycle that ends on the edge that accepts the read
address. CLEAR_PAGES holds its new value from the first cycle in which
CLEAR_BUSY is set.

Writing 1 to CTRL bit 0 with ``wstrb[0]`` high requests a clear. Writing 0
has no effect. The bit reads 1 from the request until the clear sweep has
ended, that is while CLEAR_PENDING or CLEAR_BUSY is set.

The STATUS fields are listed below. After ``core_rst_n`` rises, STATUS reads
0x00000001 when the read address is accepted on or before the 260th rising
edge of ``core_clk``, which ends the reset sweep, unless a clear was requested
in the meantime. INIT_BUSY reads 0 from the 261st edge on.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - INIT_BUSY
     - the core is in reset or its reset sweep is running
   * - 1
     - CLEAR_PENDING
     - a clear has been requested and its sweep has not started
   * - 2
     - CLEAR_BUSY
     - the sweep of a clear is running
   * - 3
     - DICT_FULL
     - 2,048 codes have been issued
   * - 27:16
     - CODES
     - codes issued since reset or the last clear, 0 to 2,048. It returns to 0
       on the edge that sets CLEAR_BUSY
   * - 31:28, 15:4
     - zero
     -

8 Meeting requests
==================

The outcome is defined below for each case in which requests can meet on one
address or resource.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - CLEAR against row traffic
     - Admission stops after the next row with ``s_row_tlast`` to be
       admitted, or at once if no page is open. Later rows wait, and
       ``s_row_tready`` falls after three of them (section 6.1). Pages
       admitted before the clear keep their codes and their lines leave as
       usual. Pages admitted after it use the new dictionary. Which page
       boundary a clear meets depends on when the request reaches the core,
       and CLEAR_PAGES reports it.
   * - CLEAR against ``m_dict_ready`` low
     - The sweep waits until all dictionary entries have been accepted, and
       rows wait with it.
   * - CLEAR against ``m_line_tready`` low
     - The clear does not wait for lines. Lines of pages admitted before it
       leave when the port accepts them, during or after the sweep.
   * - CLEAR written while a clear is pending or running
     - The write joins that clear if the clear is still pending or its sweep
       still running in the ``core_clk`` cycle after the edge that raises the
       write's BVALID. One sweep runs and CLEAR_PAGES is latched once. A write
       whose BVALID rises on or after the edge that ends the sweep starts a new
       clear.
   * - CLEAR written during the reset sweep
     - The clear stays pending and runs after the reset sweep.
   * - CLEAR written while the core is in reset
     - The request is lost, or runs once after the reset sweep if its pulse
       reaches the core as the core leaves reset. Both leave an empty
       dictionary.
   * - CLEAR write against a read of CTRL or STATUS
     - A read whose address is accepted on or before the edge that raises
       BVALID for the write returns the value from before the write, a CTRL
       value of 0 if no clear was pending or running. A read accepted on a
       later edge finds CTRL at 1, and CLEAR_PENDING or CLEAR_BUSY set, until
       the clear sweep has ended.
   * - CLEAR write cut by ``cfg_rst_n``
     - A clear follows exactly when both the write address and the write data
       were accepted before the pin fell, with or without a write response.
   * - Any other write and read in the same cycle
     - Independent. The read returns what it would return alone, also when
       both reach one register, and a write of a read-only register changes
       nothing.
   * - Write address and write data in different cycles
     - The write takes effect once both have been accepted, with one
       response (section 6.2).
   * - New key against a row of the same key one to four cycles behind
     - The later row finds the key in the window and gets the same code. One
       dictionary entry leaves. Rows further behind find the key in the
       tables.
   * - Two new keys of one bucket back to back
     - Both are inserted in different ways and get consecutive codes.
   * - Two different keys of one bucket, fingerprint and length in flight
       together
     - The key that resolves first is inserted. The other is an alias, left
       uncoded, with flag bit 1.
   * - Known key after the dictionary is full
     - Hit, with its code.
   * - Line and dictionary entry that carry one new key
     - The order is free. The two streams are not ordered against each
       other.
   * - Page end against a stalled line output
     - The lines of the page wait, and later pages are admitted until the
       slots or the 31 page-end entries run out. No line of a later page
       leaves first, and a line once offered stays on the port until
       accepted. Lines chosen into the six-record line queue free their
       slots and page-end entries.
   * - New keys against a stalled dictionary stream
     - Exactly ``WINDOW_DEPTH`` new keys are admitted and wait in the window,
       the oldest on ``m_dict_data``. The two output registers hold the two
       oldest of them and add no room. The next row with a valid length waits
       for admission until an entry has been accepted and retires. Until
       that row arrives, rows with an invalid length are still admitted, and
       lines keep leaving.
   * - Counter read while the counter increments
     - The read returns the count at a fixed point before the read address is
       accepted (section 7).
   * - Register access during a core reset
     - The access completes with OKAY, or SLVERR for an unmapped address. A
       read whose address is accepted from the fifth rising ``core_clk``
       edge after ``core_rst_n`` falls until the reset sweep ends finds ROWS
       to CLEAR_PAGES at 0, STATUS at 0x00000001 and CTRL at 0, unless a
       clear has been requested since the core left reset. A read accepted
       on an earlier edge can return the values from before the reset.
   * - Core reset against stream traffic
     - Rows whose records have not left in an accepted line, and dictionary
       entries not yet accepted, are lost. After the reset the first row
       accepted starts a page with row index 0, and codes count again
       from 0.
   * - Access during a configuration reset
     - No transfer completes. An access in progress is dropped without a
       response.
   * - Configuration reset against core activity
     - No effect. Rows, lines, counters and a pending or running clear go
       on. Both resets together act as each alone, and the pins may rise in
       either order.
   * - Access in the first cycle after a reset ends
     - Served normally. After a configuration reset the first register
       transfer can complete on the fifth rising ``cfg_clk`` edge after
       ``cfg_rst_n`` rises (section 6.3). After a core reset the first row is
       accepted on the 262nd rising ``core_clk`` edge (section 6.1).
