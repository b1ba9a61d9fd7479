==================
DENC specification
==================

1 Design
========

DENC is the dictionary-encoding partitioner of the Dipolog analytics
accelerator, which carries eight copies of it, one for each DDR5-8000 channel.
Each copy takes one 64-byte row per cycle of the 1.0 GHz core clock, the
quarter-rate controller clock of its channel. It gives each distinct string
key a dense 11-bit code and writes a 32-byte record for each row into one of
16 partitions. Records leave in pairs as 64-byte lines, and each new key
leaves once on a dictionary stream. The block is flat and is built in ASAP7
with 16 SRAM macros.

A row is hashed with CRC32C as it enters. The hash selects a bucket in the tag
table, which holds a fingerprint, the key length and the code of up to four
keys in each bucket. A fingerprint match is confirmed against the full key in
the key store. A key that is not found receives the next code, both tables are
written, and the key joins an in-flight window that serves the rows which read
the tables before the write. The repacker keeps the records in one pool of
partition buffer slots and sends them as lines, one page after another.

Throughput is one row per cycle when the key is known, and one extra cycle for
each new key. The formats seen at the ports and the register map are given in
the DENC interface document.

2 Function
==========

2.1 Hashing
-----------

Ingest zero-pads the key beyond its length and computes CRC32C over all 32
bytes, byte 0 first. The CRC uses the Castagnoli polynomial (0x82F63B78 in
reflected form) with an initial value and a final XOR of all ones. A length
above 32 pads nothing and a length of 0 pads all of them. Rows with such
lengths are hashed in the same way, because the hash also chooses their
partition. The reference model checks its CRC against the check values of
Internet Small Computer Systems Interface (iSCSI), appendix B.4.

The hash is divided into the fields below.

.. list-table:: Hash fields
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Hash bits
     - Use
   * - Bucket
     - 9:0
     - one of 1,024 tag buckets
   * - Tag bank
     - 1:0
     - one of the four tag SRAMs
   * - Tag word
     - 9:2
     - word within the tag bank
   * - Fingerprint
     - 23:10
     - 14 bits kept in the way
   * - Partition
     - 31:28
     - one of 16 partitions, for all rows

Bits 27:24 are not used.

2.2 Tag table and key store
---------------------------

The memories are ASAP7 kit macros behind one wrapper each, organized as
follows.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 20 7 15 42

   * - Memory
     - Macro
     - Count
     - Size (µm)
     - Organization
   * - Tag table
     - ``fakeram_256x128``
     - 4
     - 16.72 × 84.0
     - one bucket of four 32-bit ways a word, bank ``hash[1:0]``, word
       ``hash[9:2]``
   * - Key store
     - ``fakeram7_256x256``
     - 8
     - 33.25 × 84.0
     - one zero-padded key a word, bank ``code[2:0]``, word ``code[10:3]``
   * - Partition buffers
     - ``fakeregfile_128x64``
     - 4
     - 8.36 × 33.6
     - side by side as 128 slots of 256 bits, shared by the 16 partitions

Way w of a tag word occupies bits 32w+31 to 32w, with the fields below.

.. list-table:: Tag way
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - valid
   * - 14:1
     - fingerprint, ``hash[23:10]``
   * - 20:15
     - key length, 1 to 32
   * - 31:21
     - code

Two keys are equal when their padded 32 bytes and their lengths are equal.
Keys that differ only in length, such as ``ab`` with lengths 2 and 3, have the
same hash and take separate ways. Ways fill from way 0 and are freed only by a
clear or a reset, and the valid ways of a bucket are therefore always the
lowest ones. The alias rule below keeps two ways of one bucket from sharing a
fingerprint and length. A lookup thus finds at most one candidate way.

An SRAM output is valid for one cycle only. Chip enables are asserted only for
a valid row, a table write or a sweep, and never with an unknown address. The
kit's simulation models OR the write data into the array, and its two-port
model has the wrong ports. Simulation therefore uses replace-on-write models
of all three macros.

2.3 Decision order
------------------

A row is decided at RESOLVE by the first rule in the table that applies. An
uncoded row carries code 0 and the uncoded bit in its record, and its flag is
ORed into the flags of its page, which leave on the page's last line.

.. list-table:: Decision order
   :header-rows: 1
   :widths: 6 16 48 14 16

   * - Order
     - Decision
     - Condition
     - Code
     - Page flag
   * - 1
     - Invalid length
     - length 0 or above 32
     - uncoded
     - bit 2
   * - 2
     - Hit
     - a way or a window entry holds the same key and length
     - its code
     - none
   * - 3
     - Alias
     - a valid way or a window entry of the bucket has the same fingerprint
       and length but another key
     - uncoded
     - bit 1
   * - 4
     - Dictionary full
     - 2,048 codes issued since reset or the last clear
     - uncoded
     - bit 0
   * - 5
     - Bucket full
     - four valid ways in the merged bucket word
     - uncoded
     - bit 1
   * - 6
     - New key
     - none of the above
     - next code
     - none

A new key takes the next code, counting from 0, the lowest free way of its
bucket and a window entry. Its dictionary entry leaves on the dictionary
stream, and entries leave in code order. An uncoded row writes no table and
costs no cycle.

The alias rule covers window entries as well as ways. Without it, a key that
reads its bucket before another key of the same bucket, fingerprint and length
has been written would become a second way with that fingerprint and length,
and later lookups of either key could pick the wrong way.

3 Pipeline
==========

Rows pass through eight stages of one cycle each. Cycle 1 is the cycle after
the rising edge on which the row was accepted.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 1
     - IN
     - padding and CRC32C
   * - 2
     - TAG_RD
     - admission, tag bank ``hash[1:0]`` reads word ``hash[9:2]``
   * - 3
     - TAG_CMP
     - four ways compared on valid, fingerprint and length, the candidate's
       code addresses the key store
   * - 4
     - KEY_RD
     - key bank ``code[2:0]`` reads word ``code[10:3]``
   * - 5
     - KEY_CMP
     - bank mux and 256-bit compare with the row's key, window compare and
       match reduction
   * - 6
     - RESOLVE
     - window match, bucket merge, decision, code, window insert
   * - 7
     - RECORD
     - record formed, partition slot chosen
   * - 8
     - PB_WR
     - record written into its slot

Admission in cycle 2 is the only point at which a row can wait. From TAG_RD on
the pipeline never stalls, which keeps the SRAM outputs out of any stall path.
A row waits in the TAG_RD register, and the ingest holds two more rows in the
IN register and one skid entry, so that ``s_row_tready`` can be driven from a
flip-flop.

The IN register and the skid entry load whenever ``s_row_tready`` is high
and the entry is free, whether or not ``s_row_tvalid`` is high. Only the
count of held rows follows ``s_row_tvalid``, and an entry outside the count
is never read.

3.1 Table writes
----------------

A new key that resolves in cycle 6 writes its merged bucket word into its tag
bank in cycle 7. No row is admitted in that cycle, which is called a
table-write cycle. The empty pipeline slot that it leaves reaches KEY_RD in
cycle 9, where the new key is written into the key store. One empty slot thus
serves both writes, and it is the extra cycle that each new key costs.

The merged word is the word read at TAG_RD, overlaid with the ways of each
window entry of the same bucket, plus the new way. Two new keys of one bucket
admitted back to back therefore both keep their ways.

A row admitted in cycle 8 of the new key reads the new tag word and reaches
KEY_RD in cycle 10, after the key write. The rows admitted in cycles 3 to 6 of
the new key read the tag word before the write and resolve in cycles 7 to 10.
They find the key in the window.

4 Window and admission
======================

4.1 Admission credits
---------------------

A row is admitted in cycle 2 only when it can finish without waiting. It is
held while any condition in the table is true. Every credit is counted from
registered state, and none depends combinationally on ``m_line_tready`` or
``m_dict_ready``.

.. list-table:: Admission holds
   :header-rows: 1
   :widths: 18 82

   * - Hold
     - Condition
   * - Table write
     - the cycle is a table-write cycle
   * - Sweep
     - the reset sweep or a clear sweep is running, or a clear is pending and
       no page is open
   * - Window
     - the row has a valid length, and the reserved entries plus one exceed
       ``WINDOW_DEPTH``
   * - Slot
     - all 128 slots are reserved
   * - Page end
     - the row ends its page and all 31 page-end entries are reserved

The reserved window entries are the valid entries, the rows past TAG_CMP whose
lookup found no candidate way, and the looked-up row at TAG_CMP. A row with a
candidate way is a hit or an alias and cannot insert. Its reservation ends
after TAG_CMP. A row without a candidate that does not insert releases its
reservation at RESOLVE. Rows with an invalid length are not looked up and
reserve no entry.

4.2 Window
----------

Each window entry holds valid, key, length, code, bucket, way and
fingerprint. The last entry, ``WINDOW_DEPTH`` - 1, holds only its valid,
accepted and age bits. At KEY_CMP the row's key, length, fingerprint and bucket are
compared with every other entry and with the row at RESOLVE, which is the only
row that can insert at the end of that cycle. The entries that remain after
the retirement of that cycle are reduced at once to a hit, the code of the
youngest match, an alias and the ways taken in the row's bucket, and these
results are registered. At RESOLVE the results for the row that was at
RESOLVE are added if that row was inserted, since it is then entry 0 and the
youngest entry. An entry's content changes only when an insert shifts it, so
a row still sees every entry inserted up to the cycle before it resolves.

The compare was first placed in RESOLVE itself. At depth 8 it missed setup by
220 ps at placement (run record 003), so it moved one stage earlier. The
reduction is done at KEY_CMP as well, because the insert decision enables the
clock gates of the entries. Each entry is clocked through gates of at most 64
flip-flops, so that every gate is placed among its registers and its enable
is checked at nearly their clock arrival.

The last entry is never compared. A row with a valid length is admitted only
while the valid entries, one entry for every row ahead of it that may still
insert, and one entry for itself fit in the window (section 4.1). Until it
resolves, only those rows ahead of it can insert, so at most
``WINDOW_DEPTH`` - 1 entries are valid in its RESOLVE cycle. The valid entries
are contiguous from entry 0, and the last entry is therefore empty whenever a
row with a valid length resolves. It is used only while no such row resolves,
for example by the oldest of ``WINDOW_DEPTH`` new keys that wait on a stalled
dictionary stream. A row that resolved while the last entry was valid would
miss a key that only that entry holds, and would be coded twice. With the
admission credit loosened by one entry in a copy of the RTL, test=stalls fails
on the NEW_KEYS count and on the dictionary stream.

An entry inserted at the end of cycle 6 is needed by the rows that resolve in
cycles 7 to 10 (section 3.1). It therefore stays until it is four cycles old,
in cycle 10. The entries also form the dictionary output queue. A one-hot head
register marks the oldest entry whose dictionary entry has not been sent to
the output registers, and that entry is written into whichever of the two
272-bit output registers is free. The head moves up with its entry on an
insert and passes to the next younger entry on a send. ``m_dict_data`` leaves
from the output registers through a select by a registered read pointer. The
pointer is held in eight equal registers, each of which selects one 34-bit
slice of ``m_dict_data``, so that no register drives more than 34 of the 272
output multiplexers; synthesis keeps the copies.
``m_dict_ready`` reaches only that pointer, the count of full output
registers, the ``m_dict_valid`` flip-flop and a registered accept, and never a
clock gate or a wide select or enable. The registered accept marks the oldest
waiting entry as accepted in the next cycle. A new key is sent at the end of
cycle 7 and offered on ``m_dict_data`` from cycle 8. With ``m_dict_ready``
high it is accepted in that cycle and marked at the end of cycle 9. An entry
accepted on the port in cycle X is marked at the end of cycle X+1 and retires
at the end of cycle X+2 at the earliest. An entry retires, in
insertion order, at the end of the cycle in which it is four cycles old and
its dictionary entry has been marked as accepted. Its place can be reserved
again in the next cycle. With ``m_dict_ready`` high the age alone sets the
retirement.

An entry stays in the window until the port has accepted its dictionary
entry, so the output registers add no room, and exactly ``WINDOW_DEPTH`` new
keys can wait on a stalled stream. The head stops only while both output
registers are full, and their entries are the two oldest waiting ones, so the
head never passes entry ``WINDOW_DEPTH`` - 3. Any entry above it has been
sent, and the last entry therefore keeps no key, length or code. The output
registers were added after the first freeze of the RTL (change C13 in the
design review), when the select from the window in the middle of the die
missed output setup by 91 ps.

4.3 Throughput
--------------

An inserting row holds its window entry from admission in cycle 2 until
retirement at the end of cycle 10, which is 9 cycles. Each new key also takes
one table-write cycle. Back-to-back new keys therefore run at the lower of one
per two cycles and ``WINDOW_DEPTH`` per 9 cycles. A hit needs two entries at
most, one for itself in cycle 2 and one for the row at TAG_CMP. Hits therefore
run at one row per cycle at any legal depth.

With ``m_dict_ready`` high, no row meets a window hold at a depth of 5 or
more. Take an admission in cycle t and the eight cycles before it. A new key
admitted in cycle t-8, t-7 or t-6 makes cycle t-3, t-2 or t-1 a table-write
cycle, in which no row is admitted, so each of these three pairs of cycles
holds at most one entry in cycle t. A row admitted in cycle t-5 cannot be a
new key, because cycle t would then be a table-write cycle, and as a
non-inserting row it has released its entry by the end of cycle t-1. Cycle t-4
adds at most one. Earlier rows hold at most four entries, and the row being
admitted needs the fifth. If the credit returned one cycle later than stated,
the same count over nine cycles would give six entries, which the planned
depth still covers.

The rates that follow for each legal depth are given below. They are derived
from the credit rules above and are not measurements. The rates of the RTL are
measured by the testbench, in test=workload at the design's depth of 8 and in
``make bench-depth4`` at depth 4.

.. list-table:: Derived throughput with m_dict_ready high
   :header-rows: 1
   :widths: 16 30 18 36

   * - ``WINDOW_DEPTH``
     - Back-to-back new keys
     - Hits
     - Window holds
   * - 4
     - 4 per 9 cycles (one per 2.25)
     - one per cycle
     - after four new keys within 9 cycles
   * - 5
     - one per 2 cycles
     - one per cycle
     - none
   * - 6 (the plan's depth)
     - one per 2 cycles
     - one per cycle
     - none, one entry spare
   * - 7
     - one per 2 cycles
     - one per cycle
     - none
   * - 8 (the design's depth)
     - one per 2 cycles
     - one per cycle
     - none, three entries spare

At depth 4 the required rate of one new key per three cycles would still be
met with an entry held for 12 cycles, which leaves a margin of 3 cycles.

While ``m_dict_ready`` is low, entries cannot retire. Rows slow down as the
free entries run out, and rows with a valid length stop once all
``WINDOW_DEPTH`` entries hold new keys that wait for the dictionary stream.
The depth above five therefore sets how many new keys can wait on a stalled
dictionary stream before rows stop.

5 Latency
=========

5.1 Record latency
------------------

A row admitted in cycle 2 has its record written into its slot at the end of
cycle 8, one cycle inside the 9 allowed. Each cycle that the row waits for
admission adds one cycle. A row waits when its cycle 2 is a table-write cycle,
when a credit is held, or while a row accepted before it is admitted after a
wait of its own.

The holds that a row can meet with both output streams ready are bounded as
listed below.

.. list-table:: Holds with m_line_tready and m_dict_ready high
   :header-rows: 1
   :widths: 18 34 48

   * - Hold
     - Longest run
     - Bounded by
   * - Table write
     - 5 cycles
     - the five rows admitted before the wait
   * - Window
     - none at depth 5 to 8
     - section 4.3
   * - Slot
     - none
     - the 128-slot pool, section 6.1
   * - Page end
     - none
     - the 31-entry page-end queue, section 6.3
   * - Clear
     - drain and 256 cycles
     - section 7

5.2 Worst case
--------------

A table-write cycle t comes from a new key admitted in cycle t-5. No row is
admitted while a row waits, so only the rows admitted in the five cycles
before the wait can still cause table-write cycles, and the wait ends within
five cycles. A row accepted behind a waiting row meets the same table-write
cycles, because the ingest holds no more than three rows. With both output
streams ready and at any depth of 5 or more, the worst record latency is
therefore 13 cycles, after five consecutive holds. Run record 044 measured
it in every row of every ``make bench`` run: 8 cycles for each of the
87,242 rows that met no hold and 9 to 13 cycles for the 7,806 rows behind
table writes.

A table-write cycle is contention for the tag and key ports, and a credit
hold is contention for the partition buffer, as the plan's latency line
counts them: a row that meets neither lands in 8 cycles, within the 9-cycle
limit, and each one adds a cycle. Holds caused by a stalled output stream
last as long as the stall, and a clear or the reset sweep holds rows for 256
cycles and the drain before it. These are contention too, and the 9-cycle
limit does not apply to them.

5.3 Line latency at the port
----------------------------

With the line output idle and ready and no contention, the last line of a
one-row page, a half line, shows ``m_line_tvalid`` no later than cycle 13
after the accepting edge of its row. The record lands at the end of cycle 8,
which leaves cycles 9 to 12 for the flush choice, the slot read and the
landing of the record in the line queue. The line is driven onto the port
straight from the queue entries, so no output register follows. The
testbench checks this bound in test=short_pages.

6 Repacker
==========

6.1 Slot pool
-------------

The four partition buffer macros, side by side, form 128 slots of 256 bits
that serve the 16 partitions as one pool. Each partition keeps its records in
order as a linked list of slots, with a next-slot table and a head and a tail
for each partition, and free slots come from a free list. A slot is reserved
at admission and released when its record has been read for a line. The
single read port reads one record a cycle, which matches the row rate.

A fixed share of 8 slots for each partition would slow a run of one key,
which sends all rows to one partition. The older record of a line cannot be
read before its partner has been written, at the end of cycle 9 of the older
row, and the two reads take cycles 10 and 11 at the earliest. Each slot is
therefore held for at least 9 cycles, and for 11 when the line is held back
for the next one. Eight slots would carry such a run at no more than 8/9 of a
row per cycle, or 8/11 with the hold-back.

In normal operation the pool is far from full. The estimate below is for one
row per cycle with the line output ready.

.. list-table:: Slot use at one row per cycle
   :header-rows: 1
   :widths: 70 30

   * - Held by
     - Slots
   * - rows between admission and write (cycles 2 to 8)
     - 7
   * - one unpaired record in each partition
     - 16
   * - the held-back line and the line being read
     - 4
   * - half lines of a page end waiting for the read port
     - 16
   * - left for a stalled line output
     - 85
   * - Total
     - 128

Rows therefore keep flowing for about 85 cycles after ``m_line_tready``
falls, before the slot credit holds them.

6.2 Page numbers
----------------

Each slot carries the page number of its record, 5 bits counted modulo 32,
and records with different page numbers are never paired. A page stays in the
pool from its first record until its last line is chosen for output. The pool
therefore holds at most the 31 pages of the page-end queue and the open page,
32 pages in all, which 5 bits tell apart. The width is the number of bits
that distinguish ``PAGE_ENTRIES`` + 1 values, so it follows the queue depth,
and the count of free queue entries has the same width.

A single parity bit shows why the numbers must span every page in the pool.
Take three one-row pages A, B and C, where A and C fall in one partition and
the line output is stalled. A has not left when C lands in the same
partition, and with one bit A and C have the same number. The partition then
appears to hold two records of one page and sends them as a full line, which
mixes pages A and C and ends page A out of order. With 5-bit numbers A and C
differ by two.

The page number is kept in the places listed below. All of them are
flip-flops. The partition buffer macros hold record data only.

.. list-table:: Page number storage
   :header-rows: 1
   :widths: 34 16 50

   * - Place
     - Bits
     - Use
   * - link table, one entry for each of the 128 slots
     - 7 + 5
     - next slot of the partition list and the page of its record
   * - partition lists, first three slots of each of the 16 lists
     - 3 × 5
     - page match of the cached entries against the output page
   * - input and output page counters
     - 2 × 5
     - page of the next record written, page of the lines being sent
   * - page flags, indexed by page number
     - 32 × 3
     - flags of each ended page until its last line is chosen

6.3 Page-end queue
------------------

The page-end queue keeps the flags of each ended page until the last line of
the page is chosen for output, for up to 31 pages. An entry is reserved when
the last row of a page is admitted, in cycle 2. It is freed in the cycle in
which the last line of the page is chosen, because the flags then go into the
line buffer with that line, and it can be reserved again in the next cycle.
For a one-row page with an idle line output the line is chosen in cycle 9, so
the entry is taken for the 8 cycles from 2 to 9.

Lines that wait for the read port delay the last lines of the pages behind
them by one cycle for each record read ahead of them. The read port idles
only while every listed record waits for a partner or is held back, which is
at most 16 half lines and the held-back full line. A page end releases these
18 reads at once. At one row per cycle records arrive as fast as the port
reads them, so the backlog lasts until admission pauses, and each later page
end is delayed by up to 18 cycles. An entry is then taken for 26 cycles, from
cycle 2 to cycle 27.

The entries needed at one row per cycle with both outputs ready are given
below. A page of n rows needs one entry for every n cycles of the hold.

.. list-table:: Page-end entries needed at one row per cycle
   :header-rows: 1
   :widths: 19 27 27 27

   * - Rows a page
     - Idle read port (8 cycles)
     - Behind a page-end backlog (26 cycles)
     - Spare of 31 entries
   * - 1
     - 8
     - 26
     - 5
   * - 2
     - 4
     - 13
     - 18
   * - 3 or more
     - 3 or fewer
     - 9 or fewer
     - 22 or more

Pages of any length therefore keep full rate, and with both output streams
ready no row meets a page-end hold. The depth of 31 is the largest that 5-bit
page numbers allow (section 6.2). Its 5 spare entries equal the 5 cycles from
the choice of a line to its acceptance at an idle port, so the queue would
still carry one-row pages if an entry were freed only when its last line is
accepted.

While ``m_line_tready`` is low, lines are still chosen into the line queue
until its six records are taken, and their slots and page-end entries are
freed. After that no line is chosen, and last rows stop at admission once all
31 entries are reserved.

6.4 Lines
---------

A partition sends a full line when it holds two records of the open page.
Every line of a page leaves before any line of the next page, and at a page
end each partition with one record of that page left sends it as a half line.
The repacker holds back the most recent complete line of the open page until
another line of that page is ready or the page ends, so that the last line of
the page can be marked with ``m_line_tlast`` and the page flags. The line
rules at the port are given in the DENC interface document, section 4.

7 Clear
=======

CTRL.CLEAR empties the dictionary between pages. The request crosses from
``cfg_clk`` to the core as a pulse one ``cfg_clk`` cycle long, which the core
turns into a pending request. The clear then runs in these steps:

1. Admission stops after the next row with ``s_row_tlast`` is admitted, or at
   once if no page is open.
2. The pipeline drains. The sweep waits until the last admitted row has
   resolved, its table writes are done and the window is empty. An empty
   window needs all entries accepted on the dictionary stream, and a clear can
   therefore wait on ``m_dict_ready``.
3. In the first cycle in which the drain is complete the sweep starts:
   CLEAR_PAGES takes the value of PAGES and the pending request ends.
   CLEAR_BUSY is set from the next cycle for the 256 cycles of step 4.
4. For 256 cycles the sweep writes zeros to one word of all four tag banks in
   each cycle, and the code counter returns to 0.
5. CLEAR_BUSY falls, and admission resumes in the cycle after the last sweep
   cycle.

Draining first keeps an old window entry from giving a row of the next page a
code that the new dictionary will give to another key. It also keeps an old
bucket word from being merged back into the swept table. The key store is not
swept, because a key word is read only through a valid way.

Records of rows admitted before the clear keep leaving as lines during the
sweep. Pages admitted after the clear starts use the new dictionary. PAGES
counts a page when its last row is admitted, and CLEAR_PAGES is the number of
pages since reset that used a dictionary from before the last clear. The
dictionary stream shows the restart as an entry with code 0. NEW_KEYS is not
reset by a clear.

A clear requested while a clear is pending or running joins it. A clear
requested during the reset sweep stays pending and runs after it.

8 Resets
========

8.1 Structure
-------------

Each clock domain has a separate reset pin, ``core_rst_n`` or ``cfg_rst_n``.
The pin drives a synchronizer wrapper of two non-scan ``DFFASRHQNx1``
flip-flops, whose output asserts as soon as the pin falls and releases on the
second rising edge after the pin rises. Two plain flip-flops on the domain's
clock follow the wrapper. Their output (``core_reset`` or ``cfg_reset``) is
the only reset used by internal state, by the clock gates and by the logic
between the domains. Reset assertion is therefore synchronous inside the
block. Flip-flops reset synchronously or have no reset, because no ASAP7 scan
flip-flop has an asynchronous one. Clock gates open while their domain is in
reset, so that flip-flops behind a gate see the reset edges.

The ports are gated from the pin at once. Each handshake output of a domain
(``s_row_tready``, ``m_line_tvalid``, ``m_dict_valid``, and the AXI4-Lite
``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid``) is forced low
while the wrapper output or the synchronous reset is high. The matching inputs
are masked in the same way before use. No transfer completes from the moment
the pin falls until the domain is fully out of reset. A handshake output can
therefore fall between clock edges, which is safe because the neighbours on
that clock are reset by the same pin (DENC integration notes, section 5).

8.2 Minimum length
------------------

A reset pin must stay low for at least 4 rising edges of its domain's clock.
A low time longer than four clock periods, 4 ns for ``core_clk`` and 8 ns for
``cfg_clk``, always covers them. The edges are needed as follows.

.. list-table:: Reset edges after the pin falls
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Effect
   * - 1
     - can be lost, because the wrapper output rises between edges and may
       change inside the setup window of the first plain flip-flop
   * - 2
     - the first plain flip-flop is set
   * - 3
     - the second plain flip-flop is set, and the domain's internal reset is
       high
   * - 4
     - each flip-flop with a reset takes its reset value, through open clock
       gates

An SRAM access that starts on one of these edges from the state before the
reset is harmless, because the reset sweep rewrites all tag words and the
slot pool is reset. The tag sweep is enabled by the busy flags alone, so it
also writes zeros while the internal reset is high, to word 0 once edge 4 has
reset the sweep counter. No reset path therefore reaches a macro input, and
the sweep after the reset rewrites those words. After the pin rises, the
wrapper releases on the second rising edge and the plain flip-flops two edges
later. The core then sweeps the tag table for 256 cycles with
STATUS.INIT_BUSY set and ``s_row_tready`` low.

8.3 Each domain alone and together
----------------------------------

A reset of one domain leaves the other domain working. The effects are listed
below.

.. list-table:: Reset effects
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain
     - Configuration domain
   * - Core alone
     - Pipeline, window, repacker, counters, code counter and any pending
       clear are reset, rows and lines in flight are lost, and the tag sweep
       runs for 256 cycles.
     - Keeps running. AXI4-Lite reads return the reset values of the core
       registers.
   * - Configuration alone
     - Keeps running. Rows, lines, counters and any pending or running clear
       go on.
     - The AXI4-Lite slave is reset, and an access in progress gets no
       response.
   * - Both
     - As for the core alone.
     - As for the configuration domain alone. The pins may rise in either
       order.

Only the clear request crosses between the domains. A core reset drops a clear
that has not started, since the reset empties the dictionary anyway. A clear
whose pulse reaches the core as the core leaves reset may instead run once
after the reset sweep, with the same result. A configuration reset can neither
create nor cancel a clear request, because the request is held in the core and
the pulse flip-flop changes only on a ``cfg_clk`` edge.

9 Clocks and modes
==================

``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 500 MHz. ``cfg_clk`` is
divided outside the block from the same source and rises on every other
rising edge of ``core_clk``. Both clocks are defined on their pins with
aligned waveforms, and all paths between them are timed synchronous paths
with 1.0 ns between launch and capture, without synchronizers. The clear
pulse and the reads of core registers are such paths.

A skew of at most 10 ps between the two clock pins, at any corner, is an
integration requirement. It is added to the uncertainty of the paths between
the clocks, as shown below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 30 16 16 19 19

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``cfg_clk``
     - 2.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - between the two
     -
     -
     - 40 ps
     - 18 ps

The timing modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz with ``scan_en`` high through 12 chains. Clock gates are instantiated
in the RTL through one wrapper around the ASAP7 integrated clock gate, whose
test enable is ``scan_en``. The clock trunks, from the root near the south
edge to the last buffer stage, must use M6 and M7 only. Every cell pin lies
below M6, so a trunk leaves M6 at each of its pins, and ``make clock-layers``
counts wire below M6 as pin access only where both ends of a segment lie
within 3 µm of a pin of the same net. Clock transitions are limited to 50 ps
and data transitions to 75 ps. The sign-off command judges the clock limit at
the typical corner and the data limit at every corner, and ``make
check-clock-slew`` holds the clock limit at the slow and fast corners too.

9.1 SRAM clocks
---------------

The SRAM clock pins hang on the register tree. The clock tree stage aims
them 40 ps before the mean clock arrival at the flip-flops. Each macro gets
one clock buffer outside the macro on the side of its pins, fed from a tap
of the register tree or through repeaters from an earlier one. The stage
stops when it finds fewer than 16 macros with a clock pin, and when a macro
lands more than 10 ps from the target after the last clock edit. In the tree
stage of candidate run C1 (run record 047) all 16 landed within 9.7 ps of
the target. The judged layout of release 1.0 keeps the tree of run 025,
where key-store banks 0, 1 and 6 and tag banks 2 and 3 landed 14.6 to
24.9 ps late. Hold at their inputs is met at sign-off, where buffers make up
the rest.

The macros have a single typical timing view that asks 50 ps of hold on each
input, 58 ps with the hold uncertainty. The derates scale the macros' delays
at SS and FF, but their setup and hold constraints stay the typical values
at every corner. A short path from an LVT flip-flop
gives about 32 ps at the fast corner with the early derate, 26 ps short, and
the macros have 3,256 inputs. A capture clock that arrives 40 ps early adds
40 ps to each of these hold checks and turns the shortfall into 14 ps of
margin. Buffers fix any path that is still short. A macro clock scheduled
after the flip-flops would instead have made the shortfall 66 ps.

The same 40 ps comes off the setup of the macro inputs and is added to the
read paths, which start at the macro clock. The budgets of section 10 leave
room for this, as the table shows.

.. list-table:: Slack with the SRAM clocks 40 ps early
   :header-rows: 1
   :widths: 40 16 22 22

   * - Path
     - Budget (ps)
     - Slack, aligned (ps)
     - Slack, 40 ps early (ps)
   * - KEY_RD address to eight macros
     - 258
     - 712
     - 672
   * - TAG_CMP
     - 454
     - 516
     - 556
   * - KEY_CMP
     - 544
     - 426
     - 466

The flip-flops that capture macro outputs lose 40 ps of hold, which the macro
clock-to-output delay of 218 ps in the typical view covers.

Every slack of a path that starts or ends at a macro rests on the typical
view and is an estimate. For each corner and mode, the end-of-life timing
report (``make timing-report``) gives the worst setup and hold slack of
these paths apart from the worst of the other paths, and marks the macro
figures as estimates. The report fails unless the worst of these classes is
the worst slack of the whole design.

10 Timing budgets
=================

Every figure in this section is at the slow corner (SS, 0.63 V, 100 C). Setup
uses the end-of-life derate with OCV, with cells at 1.05 × 1.06 late, macros
at 1.10 × 1.06 late, nets at 1.05 and the capture clock at 0.95 early. With
30 ps of uncertainty a ``core_clk`` path has 970 ps. The budgets are listed
below.

.. list-table:: Setup budgets
   :header-rows: 1
   :widths: 62 19 19

   * - Path
     - Budget (ps)
     - Available (ps)
   * - KEY_CMP: macro clock to output 254, bank mux 40, compare 220, setup 30
     - 544
     - 970
   * - KEY_CMP window compare: eight 256-bit compares 230, wire 150, valid
       mask, pick and code mux 110, setup 30
     - 520
     - 970
   * - RESOLVE: terms of the inserted row 40, merge and decision 120, insert
       enable 80
     - 240
     - 970
   * - TAG_CMP: macro clock to output 254, way compare 90, code select 50,
       wire 60
     - 454
     - 970
   * - KEY_RD address: register 50, wire and buffers 150, macro setup 58
     - 258
     - 970
   * - Row input: 400 outside, 570 inside
     - 970
     - 970
   * - Line output: 450 outside, 520 inside for the queue entry registers,
       the select by the registered head and upper pointers and the wire to
       the east edge
     - 970
     - 970
   * - Dictionary output: 550 outside, 420 inside for the output registers,
       the read-pointer select and the wire to the east edge
     - 970
     - 970
   * - AXI4-Lite: 1,000 outside each way
     - 1,970
     - 1,970

Port delays count from the mean clock arrival at the registers, and the
insertion delay therefore does not come out of the inside budgets. The mean
is taken over the clock pins of the flip-flops, with the SRAM macros left
out. Sign-off's ``at_mean_arrival`` turns it into a ``-reference_pin`` on the
register whose arrival is nearest that mean at each corner, and the
interface budgets of that clock count from that pin. The register is chosen
again whenever the constraints are read on a built tree. Before the tree the
budgets count from the ideal clock edge. Port registers must lie within
50 ps of the mean, the bar of the sign-off clocks check.

No input port reaches a clock-gate enable, or a select or register enable
of tens of bits or more, in the cycle in which it arrives. A clock-gate
enable is checked at the gate, which is clocked a subtree earlier than its
registers, and the ports already spend 400 to 550 ps of the ``core_clk``
cycle and 1,000 ps of the ``cfg_clk`` cycle outside the block. In their
arrival cycle the input ports reach only the narrow state listed below.

.. list-table:: Input ports in their arrival cycle
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Reaches
   * - ``s_row_tvalid``
     - ingest row count and ``s_row_tready`` flip-flop, ROWS event flag
   * - ``s_row_tdata``, ``s_row_tlast``
     - data inputs of the IN register and the skid entry
   * - ``m_line_tready``
     - line queue head, upper and occupancy pointers, line valid, line
       credits, LINES and FLAGGED event flags
   * - ``m_dict_ready``
     - read pointer (its eight copies) and count of the dictionary output
       registers,
       ``m_dict_valid``, registered accept
   * - ``s_axil_awvalid``, ``s_axil_awaddr``
     - write address flag and the 6-bit write word register
   * - ``s_axil_wvalid``, ``s_axil_wdata``, ``s_axil_wstrb``
     - write data flag and the CLEAR bit register
   * - ``s_axil_bready``
     - write response valid
   * - ``s_axil_arvalid``, ``s_axil_araddr``
     - read pending flag and the 6-bit read word register
   * - ``s_axil_rready``
     - read response valid

For hold the capture clock is derated 1.05 × 1.06 late and the launch clock
and data 0.95 early, with 8 ps of uncertainty, at both corners. One derate set
serves both checks. In setup the capture clock therefore takes 0.95 early
rather than 1.06 × 0.95, which costs about 6% of the capture insertion delay.
At most 35% of the cells are SLVT, and LVT is the main flavor.

11 Floorplan
============

11.1 Outline
------------

The macros fix most of the area, as the table shows.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Macro
     - Count
     - Size (µm)
     - Each (µm²)
     - Total (µm²)
   * - ``fakeram_256x128``
     - 4
     - 16.72 × 84.0
     - 1,404.5
     - 5,617.9
   * - ``fakeram7_256x256``
     - 8
     - 33.25 × 84.0
     - 2,793.0
     - 22,344.0
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 × 33.6
     - 280.9
     - 1,123.6
   * - Total
     - 16
     -
     -
     - 29,085.5

The plan estimated 8,400 µm² of standard cells after scan, clock tree and
repair for the planned 50,000 cells, which gave the initial outline. At RTL
freeze the outline is derived again from the frozen netlist. The cell area is
measured at the end of the clock tree stage, where the flop swap for scan,
the taps, placement repair, the clock tree and setup repair are in, and the
hold buffers that the stage's repair inserts are left out. Hold buffers are a
symptom of skew and are not planned for. The run at freeze (run record 011)
measured 11,088 µm² there.

At 56% utilization the core area is then (29,086 + 11,088) / 0.56 =
71,738 µm². The die takes the 1.3 width to height ratio. The core height is
√(71,738 / 1.3) = 234.9 µm, a whole number of 0.27 µm rows, and with the
1.08 µm margin on each side the die is 237.06 µm high. The die width is
1.3 × 237.06 = 308.18 µm on the 0.054 µm site grid, so the core is 306.02 µm
wide. The die is 308.18 × 237.06 µm, 73,057 µm². ``make check-utilization``
judges the 56% ± 1 point at the clock tree stage and reports the final
utilization beside it.

Change C13 after the freeze adds the dictionary output registers, about 1,600
cells, and drops the key of the top window entry. The outline was kept. The
judged layout of run record 029 is run 025's placement and routing, whose
utilization is 56.42% at the clock tree stage without hold buffers and
57.48% at the final stage, hold buffers included (56.71% without them). The
ECO stages of runs 028 and 029 only swap cell flavours, which keeps every
footprint.

11.2 Macro rows and strips
--------------------------

The macros sit in a north row and a south row, each 84 µm tall, with a band of
about 234.9 - 2 × 84 = 66.9 µm between them that carries the data from west
to east. The north row is snapped down to the M4 track grid.
Each macro has its pins on one vertical edge. The macros are therefore placed
in facing pairs, one mirrored (MY) beside one unmirrored (R0), around a
vertical channel. Back edges abut, except between the two key pairs, which
stand 6 µm apart. The north row reads from west to east
T0 | channel | T1, KS0 | channel | KS1 | site | KS2 | channel | KS3, and the
south row holds T2, T3 and KS4 to KS7 in the same pattern. The 6 µm site
between KS1 and KS2 (KS5 and KS6) holds the repeaters of the nets that run
from one key channel to the other, which would otherwise cross 66.5 µm of
abutted macros with no place for a repeater.

The widths across the block are derived below.

.. list-table:: Widths from west to east
   :header-rows: 1
   :widths: 30 30 40

   * - Strip
     - Width (µm)
     - Contents
   * - West strip
     - 35
     - row pins, ingest and CRC
   * - Tag pair
     - 16.72 + 19.53 + 16.72
     - T0 and T1 (T2 and T3 below), way compare in the channel
   * - Key pair
     - 33.25 + 19.53 + 33.25
     - KS0 and KS1 (KS4 and KS5 below), bank mux and compare
   * - Repeater site
     - 6
     - repeaters between the key channels
   * - Key pair
     - 33.25 + 19.53 + 33.25
     - KS2 and KS3 (KS6 and KS7 below), bank mux and compare
   * - East strip
     - 40
     - partition buffers, repacker, line queue and output select, dictionary
       output registers
   * - Total
     - 306.02
     -

The macros of one row take 166.44 µm and the repeater site 6 µm, which
leaves 58.58 µm for the three channels, 19.53 µm each against a minimum of
12 µm. Each key-store channel
holds the bank mux and a 256-bit compare for the two macros facing it. Only
single-bit results leave the channels, and no 256-bit read bus crosses the
block. The row's key is carried to the four channels instead. The partition
buffers are placed in the east strip with their pin edges facing west towards
the repacker. Stacked in one column, 2.16 µm apart so that the grid straps
over each one reach its end rails, they take 140.88 µm of the height and
8.36 µm of the 40 µm width. The register file lies in the band
near the south pins, which reach it over the south macros on M5 and M7.

The channels keep their 12 µm minimum while the width is at least
166.44 + 6 + 3 × 12 + 35 + 40 = 283.4 µm. The frozen outline's core is
306.02 µm wide, which gives channels of 19.53 µm.

12 Power
========

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps that also meet the M4 supply pins of the macros, M7
straps, and an M8 and M9 mesh whose M9 straps are the supply pins of the
block. The partition buffers, which draw the most power for their area, get
four times the M5 straps, twice the M6 straps and M7 straps of their own at
2.7 µm.

Static IR drop is at most 2% on each rail, VDD and VSS, which is 14 mV at the
0.7 V typical supply of the analysis. The analysis feeds each net at the feed
points given in the DENC integration notes, section 6. Standard-cell power
comes from the activity of test=workload on the final netlist, and the macros
are counted at the powers below.

.. list-table:: Macro power for IR analysis
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram7_256x256``
     - 8
     - 4.0
     - 32.0
   * - ``fakeram_256x128``
     - 4
     - 2.5
     - 10.0
   * - ``fakeregfile_128x64``
     - 4
     - 1.5
     - 6.0
   * - Total
     - 16
     -
     - 48.0

The sign-off command's power figure for run record 029, the judged layout,
is 141.8 mW at the typical corner on test=workload with extracted parasitics
(141.7 mW for run record 025, before the ECO stages). That figure adds
the stated macro powers above (48.0 mW) to the power of every instance,
macros included by their Liberty views, so the macros count twice in it. The
macro figures rest on their typical-only views and on the stated powers, so
they and the totals are estimates.

``make power-units`` divides the command's per-instance power among the
units. A cell without a register name belongs to the unit of the registers
that its fan-out reaches, or of those that drive it where it reaches only
ports. The table below is from the judged layout of run record 029, where
the check passed with no logic power unattributed.

.. list-table:: Power by unit on the sustained workload, run record 029 (mW)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit
     - Registers and logic
     - Macros (Liberty)
     - Clock gates and their subtrees
     - Total
   * - ingest
     - 4.61
     - -
     - 0.83
     - 5.44
   * - window
     - 2.70
     - -
     - 0.13
     - 2.83
   * - dictionary output
     - 1.09
     - -
     - -
     - 1.09
   * - tag_table
     - 0.17
     - 11.34
     - -
     - 11.51
   * - key_store
     - 5.42
     - 22.68
     - -
     - 28.10
   * - resolve
     - 0.19
     - -
     - 0.03
     - 0.22
   * - repacker
     - 5.43
     - 22.24
     - 1.05
     - 28.71
   * - regs
     - 0.42
     - -
     - -
     - 0.42
   * - top-level pipeline registers
     - 7.71
     - -
     - 3.47
     - 11.18
   * - shared clock tree
     - -
     - -
     - 4.29
     - 4.29
   * - total
     - 27.74
     - 56.26
     - 9.80
     - 93.79

Leakage is 2.3 mW of the total (the leakage column of the command's
per-instance table, summed; 2.2 mW before the SLVT swaps of run record 028).
With the stated macro powers in place of the macros' Liberty power, the
block draws about 85.5 mW (93.79 - 56.26 + 48.0).

The static drop at these powers, fed at the bumps of the integration notes,
is 1.85% on VDD and 1.74% on VSS in run record 029 (variant ``ecovt``), as
in run record 025, within the 2% limit. The
worst points lie among the east strip's cells beside the partition buffers.
With the SRAMs' strap pitch over the partition buffers the drop there was
2.52% (run record 015).

13 Size
=======

The planned size was 50,000 cells, buffers and ties aside, plus the 16
macros. The first synthesis (run record 001) set ``WINDOW_DEPTH`` and
corrected that figure. The table below compares the plan's estimate for each
unit with the count of a hierarchical synthesis at ``WINDOW_DEPTH`` = 8, in
ASAP7 cells with buffers and ties left out.

.. list-table:: Cells by unit, planned and synthesized
   :header-rows: 1
   :widths: 22 50 14 14

   * - Module
     - Contents
     - Planned
     - Synthesized
   * - ``denc``
     - top, pipeline registers for columns and row number
     - 4,000
     - 6,259
   * - ``denc_ingest``
     - skid buffer, padding, CRC32C
     - 4,500
     - 5,773
   * - ``denc_tag_table``
     - four tag banks, way compare, write port
     - 2,500
     - 1,293
   * - ``denc_key_store``
     - eight key banks, four channel compares, write port
     - 3,500
     - 3,671
   * - ``denc_window``
     - entries, compare, priority pick, bucket match, dictionary head
     - 7,000
     - 9,525
   * - ``denc_dict_output``
     - two dictionary output registers and their pointers (C13, after the
       freeze)
     - (not planned)
     - 2,483
   * - ``denc_resolve``
     - admission credits, decision, code counter, bucket merge, sweep
     - 3,000
     - 1,041
   * - ``denc_repacker``
     - slot pool and partition lists, flush arbitration, page-end queue
     - 8,500
     - 12,350
   * - ``denc_line_buffer``
     - read data queue of six entries and the line output select (part of
       the repacker)
     - (in repacker)
     - 4,059
   * - ``denc_regs``
     - AXI4-Lite register file and core counters
     - 3,500
     - 1,503
   * - wrappers
     - SRAMs, clock gates, reset synchronizers
     - 500
     - 572
   * - Total
     -
     - 37,000
     - 48,529

The unit counts are from a hierarchical synthesis of the RTL after change
C13 (commit 804bb10, run record 016), in which each module is mapped alone,
and leave out buffers. Wrappers count every instance of the clock gate, SRAM
and reset synchronizer wrappers, 276 clock gates among them, and the 16
macros. The hierarchical total is about 1,700 cells above the flat synthesis
that the flow uses, because logic is not merged across module boundaries
there. The flat synthesis gives 46,802 logic cells, against 45,202 for the
RTL at its first freeze (run record 010) and 45,914 for the first synthesis
at ``WINDOW_DEPTH`` = 8. No legal depth reaches 50,000, so the planned size
is corrected to 46,000 cells, buffers and ties aside, and C13 adds the 1,600
cells of the dictionary output registers to it. The sign-off ceiling of
twice the planned 50,000 is unchanged. No logic was added to reach a size.
