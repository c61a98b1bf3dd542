Pisces-RSB interface
====================

This document gives everything that can be seen at the ports and registers of
``pisces_rsb``. A testbench can be written from it and from the arithmetic in the
specification (section "Emission arithmetic"), which it cites.

Ports
-----

Every port except ``fft_ready`` is registered inside the block. Inputs are sampled
on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1.35 GHz
   * - ``rst_n``
     - 1
     - in
     - 
     - core reset, asserted low, asynchronous to ``clk``
   * - ``pclk``
     - 1
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``, with a period of at least twice the ``clk`` period in functional mode
   * - ``presetn``
     - 1
     - in
     - 
     - APB reset, asserted low, asynchronous to ``pclk``
   * - ``ing_valid``
     - 4
     - in
     - ``clk``
     - bit s: stream s presents a sample in this cycle
   * - ``ing_sync``
     - 4
     - in
     - ``clk``
     - bit s: the sample of stream s in this cycle is the first prefix sample of prefix table entry 0 (the first body sample if that entry is 0); read only with ``ing_valid[s]``
   * - ``ing_data``
     - 128
     - in
     - ``clk``
     - stream s in bits 32s+31:32s, I in the upper and Q in the lower 16 bits, two's complement
   * - ``fft_valid``
     - 1
     - out
     - ``clk``
     - a beat is on ``fft_data`` and its tags
   * - ``fft_ready``
     - 1
     - in
     - ``clk``
     - the FFT engine takes the beat; a beat moves in a cycle in which ``fft_valid`` and ``fft_ready`` are both high
   * - ``fft_data``
     - 128
     - out
     - ``clk``
     - body samples 4j to 4j+3 of the symbol, sample 4j in bits 31:0
   * - ``fft_stream``
     - 2
     - out
     - ``clk``
     - stream of the beat
   * - ``fft_symbol``
     - 5
     - out
     - ``clk``
     - prefix table entry of the beat's symbol
   * - ``fft_first``
     - 1
     - out
     - ``clk``
     - first beat of a symbol (j = 0)
   * - ``fft_last``
     - 1
     - out
     - ``clk``
     - last beat of a symbol (j = N/4 - 1)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB (AMBA 3) control
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - the access failed and had no effect; valid with ``apb_pready``
   * - ``apb_irq``
     - 1
     - out
     - ``pclk``
     - high while any enabled overrun or drain flag is set
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - 12
     - in
     - both
     - scan chain inputs
   * - ``scan_out``
     - 12
     - out
     - both
     - scan chain outputs, tied low in the RTL and connected at scan insertion

Output beats
------------

Once a beat is on the port with ``fft_valid`` high, the beat and its tags hold until
the cycle in which ``fft_ready`` is high. ``fft_valid`` then falls or the next beat
follows in the next cycle. Every beat of a symbol carries the same stream and symbol
tags, and the N/4 beats of a symbol leave one after the other with no beat of another
symbol between them. With ``fft_ready`` held high, a symbol's beats leave in N/4
consecutive cycles at four lanes and in every other cycle at two lanes. At four lanes
``fft_valid`` falls between two beats of a symbol only if ``fft_ready`` has been low since
that symbol's first beat was on the port.

The symbols of one stream leave in the order in which they were received. Symbols of
different streams may leave in any order, so a testbench compares each stream's
beats against that stream's expected symbols.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every register is 32 bits wide. Bits not
listed read as 0 and are ignored on writes. Unlisted addresses complete with
``apb_pslverr`` and have no effect.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``CAPABILITY``
     - read
     - 7:0 lane count (2 or 4), 15:8 stream count (4), 23:16 bank count (16), 31:24 version (2)
   * - 0x004
     - ``STATUS``
     - read
     - 3:0 stream s is idle, 7:4 stream s is enabled
   * - 0x008
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 3:0 overrun flag of stream s, 7:4 drain flag of stream s
   * - 0x00C
     - ``IRQ_ENABLE``
     - read, write
     - 3:0 overrun flag of stream s drives ``apb_irq``, 7:4 drain flag of stream s drives ``apb_irq``

Drain interrupt
~~~~~~~~~~~~~~~

The drain flag of a stream tells software that the stream has become idle, so that it
can reprogram the stream after a disable without polling ``STATUS``. The flag is set in
the ``clk`` cycle after the stream's idle condition, the one that ``STATUS`` bits 3:0
show, goes from false to true. It is set on that rise only. A stream that stays idle sets
it once, and a write of ``CONTROL`` with enable 0 to a stream that is already idle sets
nothing. A stream becomes idle when the last symbol that it holds has left the lanes, so
beats of that symbol can still wait in the output FIFO when the flag rises.

A write of 1 to a bit of ``IRQ_STATUS`` 7:4 clears that flag. A set and a clear of one
flag in the same ``clk`` cycle leave it set, as for the overrun flags. The flags and
their enables are held in the core and reach ``apb_irq`` through the same synchronizer
as the overrun flags.

Release 1.2 implements version 1 of the registers, in which ``CAPABILITY`` 31:24 reads
1, bits 7:4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0 and writes to them have no
effect, and ``apb_irq`` follows the overrun flags alone. Releases 1.3 and later
implement version 2, as this document gives it.

Stream registers
~~~~~~~~~~~~~~~~

Stream s has its registers at 0x100 + 0x20 s.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CONTROL``
     - read, write at any time
     - 0 enable. Writing the value it holds changes nothing.
   * - 0x04
     - ``FCW``
     - read, write at any time
     - 31:0 frequency control word, added to the stream's phase at every sample
   * - 0x08
     - ``FORMAT``
     - read, write while idle
     - 3:0 log2 of the FFT size N (7 to 12), 12:8 window span W in words of four samples (0 to 16), 20:16 prefix table length minus one (0 to 31)
   * - 0x0C
     - ``REGION``
     - read, write while idle
     - 5:0 base page, 14:8 page count (1 to 64)
   * - 0x10
     - ``OVERRUNS``
     - read, write at any time
     - 15:0 symbols discarded by an overrun, saturating at 65,535; any write clears it
   * - 0x14
     - ``QUEUED``
     - read
     - 2:0 descriptors of the stream held in the buffer: symbols whose first kept sample has been received and that have not been emitted, and discarded symbols still waiting behind an earlier symbol of the stream

Prefix tables
~~~~~~~~~~~~~

Entry e (0 to 31) of stream s is at 0x200 + 0x80 s + 4 e, in bits 10:0, and gives the
length of that symbol's cyclic prefix in samples. The tables can be read at any time and
written while the stream is idle.

Coefficients
~~~~~~~~~~~~

The window coefficients are write-only. Coefficients i and i + 1 (i even) of stream s
are written at 0x800 + 8 (32 s + i div 4) + 4 ((i mod 4) div 2), coefficient i in bits
12:0 and coefficient i + 1 in bits 28:16. Each write changes exactly the two
coefficients that it addresses. A coefficient is an unsigned number with 4,096 for 1.0.
Writes complete with ``apb_pslverr`` and no effect unless the stream is idle; reads
complete with ``apb_pslverr`` and read data 0.

Value ranges
~~~~~~~~~~~~

Software must keep ``FORMAT`` and ``REGION`` within the ranges given, keep the window
span no longer than the shortest prefix in the table (W x 4 samples), and keep the
region inside the memory (base page + page count at most 64) and apart from the regions
of the other streams that are not idle. The behaviour of a stream whose settings break
these rules is not defined. A region that runs past page 63, whose words then wrap to
page 0, or that overlaps the region of another stream can overwrite the words of the
stream that owns those pages. A stream that breaks only the other rules does not affect
the other streams.

APB access rules
----------------

Every access has at least one wait state. Accesses to the global and stream registers
and to the prefix tables are carried out in the core domain and take a few ``pclk``
cycles. Writes to the coefficients are permitted by the core and then written from the
``pclk`` domain.

The stream is idle when it is disabled, no symbol of it is held in the buffer or
staged, and no read of its words is in flight. The core judges the idle rule at the
time it carries out the access, so a write that follows the write that enables a
stream is always judged against the enabled stream.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - read of a register or prefix table entry
     - ``apb_pready`` with the value, ``apb_pslverr`` low
   * - write of ``CONTROL``, ``FCW``, ``OVERRUNS``, ``IRQ_STATUS``, ``IRQ_ENABLE``
     - done, ``apb_pslverr`` low
   * - write of ``FORMAT``, ``REGION``, a prefix table entry or a coefficient while the stream is idle
     - done, ``apb_pslverr`` low
   * - the same while the stream is not idle
     - ``apb_pslverr`` high, no effect
   * - read of a coefficient, write of a read-only register, unlisted address
     - ``apb_pslverr`` high, no effect, read data 0
   * - any access to the core while the core is in reset (see below)
     - ``apb_pslverr`` high after one wait state, no effect

A new ``FCW`` applies from the first sample of the next symbol that starts after the write
is carried out. A disable written in the middle of a symbol discards that symbol. The
symbols already complete when a stream is disabled are still emitted; the stream becomes
idle once the last of them has left the lanes.

Resets
------

Each clock domain has its own reset. The clock of a domain must run while its reset is
asserted. ``rst_n`` must be held low for at least five ``pclk`` cycles and 16 ``clk``
cycles, and ``presetn`` for at least two ``pclk`` cycles.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core domain is reset synchronously, two ``clk`` edges after ``rst_n`` falls, and
leaves reset two ``clk`` edges after it rises. In reset every stream is disabled, its
settings, prefix table, counters, flags and interrupt enables are cleared, every held symbol is dropped,
``fft_valid`` is low and ``ing_valid`` is ignored. The coefficient memory keeps its
contents. ``FCW`` reads 0 and ``REGION`` reads base 0 and count 0 after reset. Every stream is
idle in reset, and leaving reset sets no drain flag.

The APB side holds a synchronized copy of the core reset. The copy rises two to three
``pclk`` cycles after ``rst_n`` falls and falls two to three ``pclk`` cycles after ``rst_n``
rises. While the copy is asserted, every access completes
with ``apb_pslverr`` after one wait state and has no effect. An access that is waiting for
the core when the copy rises is ended the same way. After ``rst_n`` rises the core is out
of reset before the copy falls, provided that ``pclk`` keeps the period limit of the port
table, so the first access after the copy falls is served normally. A request that the
APB side raised before the core left reset is never carried out by the core.

APB reset alone (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB domain is reset synchronously, two ``pclk`` edges after ``presetn`` falls, and
leaves reset two ``pclk`` edges after it rises. While it is in reset and for three further
``pclk`` cycles after that, ``apb_pready`` is low, ``apb_pslverr`` is low and ``apb_irq``
is low. The core keeps streaming with its settings, and ``IRQ_STATUS`` and ``IRQ_ENABLE``,
which are held in the core, keep their values. A flag that rises while the APB domain is
in reset is kept. A write that the core had already started when ``presetn``
fell is either carried out in full or not at all.

Reads and writes that meet
--------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - sample bank: a scheduled read and a write to one bank in one cycle
     - never happens; the read is made and the write waits in its stream's write queue
   * - staging slot of a stream: staging of the next prefix and reading of the current tail
     - the next prefix is staged only after the last tail word of the current symbol has been read from the slot
   * - coefficient word: an APB write and a lane read
     - cannot meet, because the write is refused unless the stream is idle, and an idle stream has no read in flight
   * - a stream register: an APB write and the stream's symbol timing
     - ``FCW`` takes effect at the next symbol start; ``FORMAT``, ``REGION`` and the prefix table cannot change while the stream is not idle
   * - a drain or overrun flag: its set and a write of 1 to clear it in one ``clk`` cycle
     - the flag stays set
   * - ``OVERRUNS``: an overrun and a write that clears it in one ``clk`` cycle
     - the overrun is counted, so ``OVERRUNS`` reads 1
   * - an APB access and a core reset
     - as given under "Core reset alone"
   * - an APB access and an APB reset
     - as given under "APB reset alone"
   * - two streams' writes to one bank in one cycle
     - one is made, the other waits; which one is free
   * - two streams with symbols ready to leave
     - the one with the least slack leaves first (see the specification); with equal slack, the lower stream number
