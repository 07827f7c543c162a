================================================================================
UCIDMX specification
================================================================================

.. sectnum::

Design
======

UCIDMX is the PUSCH uplink-control demultiplexer and soft-bit
deinterleaver of a 10 MHz LTE small-cell baseband. It takes the
demapper's soft bits one SC-FDMA symbol at a time, holds one subframe in
six single-port banks, and drains it row by row to the HARQ combiner with
the rank (RI), acknowledgement (ACK) and channel-quality (CQI) positions
taken out. The UCI fields of up to 16 users are folded into codewords,
decoded and reported to the MAC processor.

The block is one flat level, ``ucidmx``, in IHP SG13G2 at 120 MHz
(``core_clk``, 8.333 ns) and in a 125 MHz grade (8.0 ns) on the same
layout, with about 32,000 placed cells and seven single-port SRAM
macros. The ports, packet formats and reports are
defined in the UCIDMX interface specification. This document defines the
algorithms, the units and their internal interfaces, the memories, the
clocking, the floorplan and the budgets.

The interleaver rules are those of 3GPP TS 36.212, sections 5.2.2.6 (UCI
coding), 5.2.2.7 (data and control multiplexing) and 5.2.2.8 (channel
interleaver), with the tail-biting convolutional code of section 5.1.3.1,
its rate matching in section 5.1.4.2 and the CRC of section 5.1.1.

Soft-bit store
==============

A store row holds three consecutive subcarriers, so a subframe is 200
store rows by N_col columns. Subcarrier s of column c lies in store row
R = s div 3, at entry position s mod 3 of the word. The word of store row
R and column c is placed as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - bank
     - (R + c) mod 6
   * - address
     - 2R for c < 6, 2R + 1 for c >= 6 (0 to 399)
   * - content
     - subcarriers 3R, 3R + 1, 3R + 2 in bits [19:0], [39:20], [59:40];
       bits [63:60] zero
   * - UCI area
     - addresses 400 to 511 of every bank, 672 words

Because bank (R + c) mod 6 differs for the six columns c < 6 (and for the
six c >= 6), one address read in all six banks returns six columns of one
store row, and a symbol's beats, which advance R by one, visit every bank
in turn. Two reads (2R and 2R + 1) give three complete subcarrier rows
of 12 entries, so the read side delivers 1.5 rows a cycle against the
output's one.

The UCI area holds 16 regions of 42 words. Word w of region g has the
linear index L = 42 g + w and is stored in bank L mod 6 at address
400 + L div 6. The region layout is given in section 5.4.

Operation
=========

A subframe passes through four phases. Phases 1 to 3 use the data area,
phase 4 only the UCI area, so the next subframe loads while the last one
decodes.

1. Load. The input parser checks the configuration packet, writes the
   configuration table and writes each symbol beat as one store word.
   From the last beat of the subframe until phase 3 ends,
   ``s_axis_sb_tready`` is low (the hold-off).
2. Drain. The read scheduler walks the users that are not rejected in
   index order, and each user's matrix rows in order. The row classifier
   gives each entry its class (section 5.2). Each row with any entry of
   class 4 or 5 becomes one output beat.
3. Fold. For each user, the scheduler reads each field's entries in
   coded-bit order and the combiner adds them into 32 saturating sums
   (section 5.3), which it writes to the user's region with a header. A
   user's fold starts only when its region has been decoded, and while it
   waits it holds no bank.
4. Decode. The decode controller takes the regions in order, ACK then RI
   then CQI, and sends one report for each field (section 5.5).

Each bank arbitrates every cycle. A load write comes first, then a drain
or fold read, then a region write, and last a region read for the
decoders, which retries in a later cycle when it is refused. Load and
drain or fold never overlap. The drain and the fold read a store row in
two cycles and leave the next cycle free, except where a fold pass ends
on a store row's second read and the next pass starts at once. Region
writes and decoder reads share the free cycles, and section 10.2 gives
the longest wait of a decoder read.

Units
=====

Unit list
---------

The RTL units are listed below. The cell counts of the first synthesis
are recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - function
   * - ingress
     - ``sb_ingress``
     - AXI4-Stream slave, packet parser, configuration checks, beat and
       column counters, store writes, subframe-error requests
   * - configuration
     - ``cfg_table``
     - 16 user entries and the subframe header
   * - store
     - ``soft_store``
     - six bank wrappers, read registers at the pins, transport registers,
       per-bank arbitration
   * - rotator
     - ``bank_rotator``
     - rotates six bank words into column order by R mod 6
   * - shuffle
     - ``entry_shuffle``
     - turns two column words into three matrix rows, row queue
   * - scheduler
     - ``read_scheduler``
     - drain and fold sequencing, row classifier, entry packer, fold slots
   * - data egress
     - ``hq_egress``
     - 256-bit AXI4-Stream master with skid buffer
   * - combiner
     - ``uci_combiner``
     - 32-lane fold with rotation and 8-bit saturation, region writes,
       region-full flags
   * - decode control
     - ``decode_control``
     - region walk, header decode, codeword reads, report formatting
   * - FHT decoder
     - ``fht_decoder``
     - FHT_LANES-wide 32-point transform, mask loop, maximum search,
       1- and 2-bit correlator
   * - Viterbi decoder
     - ``tbcc_decoder``
     - de-interleave, branch metrics, 64 add-compare-select units,
       survivor writes, traceback, CRC-8
   * - UCI egress
     - ``uci_egress``
     - report FIFO, merge of subframe-error reports
   * - wrappers
     - ``sram_512x64``, ``sram_256x64``, ``clock_gate``, ``reset_sync``
     - macros, clock gates (sg13g2_slgcp_1) and the reset synchronizer

Shared types
------------

``ucidmx_pkg`` defines the configuration record ``user_cfg_t`` and the
constants below. Every unit uses them by name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - name
     - meaning
   * - ``user_cfg_t``
     - p0 (6), nprb (6), qam16, short_col, o_ack (4), o_ri (4), o_cqi (7),
       rank (2), q_ack (12), q_ri (12), q_cqi (13), reject, err_code (5)
   * - ``STORE_LATENCY``
     - 3, cycles from a row read to its data at the store's outputs
   * - ``REGION_READ_LATENCY``
     - 4, cycles from a granted region read to its data at the store's
       outputs
   * - ``REGION_WORDS``
     - 42
   * - ``WORD_ACK``, ``WORD_RI``, ``WORD_CQI``
     - 1, 5 and 9, the first codeword word of each field in a region

Internal interfaces
-------------------

The units meet at the interfaces below. A pulse is high for one cycle.
All signals are driven from registers except the grants and
``reg_wdone``, which the store computes in the cycle of the request.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - interface
     - from, to
     - signals and rules
   * - configuration write
     - ingress, table
     - ``cfg_we``, ``cfg_wr_user`` (4) and ``cfg_wr_data`` (user_cfg_t)
       for a user, ``hdr_we``, ``hdr_users`` (5), ``hdr_ncol12`` and
       ``hdr_tag`` (8) for the header
   * - configuration read
     - table, scheduler
     - ``cfg_rd_user`` (4) gives ``cfg_rd_data`` in the same cycle. The
       header outputs are held from ``hdr_we``
   * - subframe start
     - ingress, scheduler
     - ``sf_start`` pulses once the last beat of a processed subframe is
       written. ``sf_done`` pulses back when the fold has issued its last
       read, and the ingress then raises tready
   * - load write
     - ingress, store
     - ``load_we``, ``load_row`` (8), ``load_col`` (4), ``load_data`` (64),
       always granted
   * - row read
     - scheduler, store
     - ``row_re``, ``row_addr`` (9), ``row_tag_in`` (16), never with
       ``load_we`` and always granted. ``row_rvalid``, ``row_rdata`` (384,
       bank b in [64b+63:64b]) and ``row_tag_out`` follow STORE_LATENCY
       cycles later
   * - region write
     - combiner, store
     - ``reg_we``, ``reg_bank`` (3), ``reg_addr`` (9), ``reg_wdata`` (64),
       the bank and address of word L as section 2 places it, held until
       ``reg_wgrant``. The store takes the write into its one-word slot
       and grants in the same cycle when the slot is empty or being
       written. ``reg_wdone``, computed like a grant, marks the cycle in
       which the slot is written to its bank. A region's flag is set on
       the ``reg_wdone`` of its header
   * - region read
     - decode control, store
     - ``dec_re``, ``dec_bank`` (3) and ``dec_addr`` (9) are held until
       ``dec_grant``, which comes in the same cycle and is never given for
       the bank of a write in the slot. ``dec_rvalid`` and ``dec_rdata``
       (64) follow REGION_READ_LATENCY cycles after the grant, in request
       order
   * - fold rows
     - scheduler, combiner
     - ``fold_valid``, ``fold_ready``, ``fold_first``, ``fold_last``,
       ``fold_len`` (6), ``fold_value`` (48 x 5), ``fold_add`` (48), and
       with ``fold_first`` the pass descriptor ``pass_region`` (4),
       ``pass_field`` (2), ``pass_code`` (2), ``pass_segment`` (3) and
       ``pass_k3`` (8)
   * - region header
     - scheduler, combiner
     - ``rhdr_valid``, ``rhdr_ready``, ``rhdr_region`` (4), ``rhdr_word``
       (64), after the user's last pass
   * - region flags
     - combiner, scheduler, decode control
     - ``region_full`` (16) from the combiner, ``release_valid`` and
       ``release_region`` (4) from decode control
   * - Viterbi
     - decode control, Viterbi
     - ``tb_start``, ``tb_region`` (4), ``tb_k`` (7) and ``tb_busy``. The
       ``tb_done`` pulse comes with ``tb_bits`` (72) and ``tb_crc_ok``. The
       decoder has a region read request of its own (``tb_re``,
       ``tb_bank`` (3), ``tb_addr`` (9), ``tb_grant``, ``tb_rvalid``,
       ``tb_rdata``), which decode control passes to the store
   * - FHT
     - decode control, FHT
     - ``fht_start``, ``fht_code`` (2), ``fht_o`` (4) and ``fht_soft``
       (32 x 8). The ``fht_done`` pulse comes with ``fht_bits`` (11) and
       ``fht_metric`` (14)
   * - reports
     - decode control, UCI egress
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data`` (64), ``rpt_last``
   * - subframe errors
     - ingress, UCI egress
     - ``err_valid``, ``err_ready``, ``err_code`` (5), ``err_tag`` (8)

Algorithms
==========

Field positions
---------------

The positions of the RI and ACK fields in the user's matrix follow
TS 36.212, section 5.2.2.8. Coded symbol i of the RI field (i = 0 to
Q'_RI - 1) is entry (M_sc - 1 - i div 4, RI_COL(i mod 4)) with
RI_COL = (1, 10, 7, 4). Coded symbol i of the ACK field is entry
(M_sc - 1 - i div 4, ACK_COL(i mod 4)) with ACK_COL = (2, 9, 8, 3). The
same columns serve 11- and 12-column users.

The CQI and data symbols fill the entries that are not RI positions in
row-major order, row 0 first and column 0 first within a row. The k-th
such entry (k counting from 0) holds CQI symbol k when k < Q'_CQI, and a
data symbol otherwise.

Entry classes
-------------

Each entry of a user's matrix gets exactly one class. The classes are
listed below in their order of precedence.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - class
     - name
     - entries
   * - 1
     - RI
     - an RI position
   * - 2
     - punctured CQI
     - an ACK position among the first Q'_CQI non-RI entries
   * - 3
     - CQI
     - one of the first Q'_CQI non-RI entries
   * - 4
     - ACK on data
     - any other ACK position
   * - 5
     - data
     - every other entry

The drain sends classes 4 and 5, class 4 as zeros. The fold reads the
ACK field from ACK positions of both classes 2 and 4.

Fold
----

A field's coded bits are taken in coded-bit order. Coded symbol i of a
field gives coded bits Qm i to Qm i + Qm - 1 from its soft bits 0 to
Qm - 1. The combiner holds 32 sums of 8 bits, which start at zero. Each
addition sign-extends the 5-bit soft bit, adds it, and saturates the
result to -128 to +127 before the next addition. Additions into one sum
are made in increasing coded-bit order, so the saturation order is
defined. The folding rules depend on the field as follows.

- In a (32, O) field (O = 3 to 11, for ACK, RI or a CQI of up to 11
  bits), coded bit k adds into sum k mod 32.
- In a 1-bit field (ACK or RI, O = 1), only soft bit 0 of each coded
  symbol is a real bit. The others are the repetition (y) and filler (x)
  placeholders and are skipped. Every real bit adds into sum 0.
- In a 2-bit field (O = 2), soft bits 0 and 1 of each coded symbol are
  real, and soft bits 2 and 3 (16QAM) are x placeholders that are
  skipped. Real bit m (counting real bits only) adds into sum m mod 3.
- In a CQI of more than 11 bits, K = O_CQI + 8 and the circular buffer
  holds 3K bits. Coded bit k adds into buffer position p = k mod 3K,
  counting buffer positions without the NULL bits of the sub-block
  interleaver. The buffer is folded one segment of 32 positions at a time
  (segment s = p div 32, ceil(3K / 32) segments), each segment in a
  separate pass over the CQI entries.

A punctured-CQI entry is read but adds nothing, and still advances the
coded-bit index by Qm. The placeholders are skipped because the
demapper's descrambling gives their soft bits an unknown sign.

A CQI row brings up to 48 coded bits, so in a (32, O) pass a sum can
take two additions in one cycle. For a 2-bit field a row brings up to
8 real bits, and sum 0 of a 1-bit field up to 4. The combiner takes one
row a cycle in every case.

Region layout
-------------

Each user has the region g equal to its user index. The words of a
region are listed below. A codeword word holds eight 8-bit sums, with sum
j in bits [8(j mod 8)+7:8(j mod 8)] of word first + j div 8.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - word
     - content
   * - 0
     - header: [3:0] O_ACK, [7:4] O_RI, [14:8] O_CQI, [17:16] rank,
       [24] last user of the subframe, [25] rejected, [30:26] error code,
       [39:32] tag, [43:40] user index
   * - 1 to 4
     - ACK sums 0 to 31 (1- and 2-bit fields use sums 0 to 2, the rest
       zero)
   * - 5 to 8
     - RI sums, as ACK
   * - 9 to 38
     - CQI: sums 0 to 31 of a (32, O) CQI in words 9 to 12, or the 3K
       buffer positions of a larger CQI in buffer order, position p in
       byte p mod 8 of word 9 + p div 8, positions at and above 3K zero
   * - 39 to 41
     - unused

The combiner writes a pass's sums as whole words, and the header last.
Writing the buffer in buffer order keeps each segment to four word
writes. The Viterbi decoder puts the values into trellis order itself, in
its survivor memory (section 5.5.3).

Decoding
--------

(32, O) codes
~~~~~~~~~~~~~

Codeword bit i (i = 0 to 31) of message o_0 to o_{O-1} is
b_i = sum over n of o_n M(i, n) mod 2, with the basis M of TS 36.212,
Table 5.2.2.6.4-1. With folded sums y_i, hypothesis h (the message with
o_n = bit n of h) has the correlation
C(h) = sum over i of y_i (1 - 2 b_i). The decoder reports the h with the
largest C(h), and of equal ones the smallest h. The metric is that C(h).
An 11-bit message takes 32 transforms of 32 points (one a cycle with 32
lanes, one in two cycles with 16).

1- and 2-bit fields
~~~~~~~~~~~~~~~~~~~

A 1-bit field has C(h) = y_0 (1 - 2 o_0). A 2-bit field has the
codeword (o_0, o_1, o_0 xor o_1) and C(h) = sum over j < 3 of
y_j (1 - 2 c_j). The largest C(h) wins, the smallest h of equal ones.

Tail-biting Viterbi
~~~~~~~~~~~~~~~~~~~

The code is that of TS 36.212, section 5.1.3.1, with 64 states, rate
1/3, generators 133, 171 and 165 (octal), and a shift register that
starts with the last six input bits. The buffer positions are returned to
trellis order by inverting the sub-block interleaver of section 5.1.4.2.1
(32 columns, ceil(K / 32) rows, NULL bits first, the standard column
permutation, the same for all three streams, and the three streams one
after the other in the buffer, as bit collection in section 5.1.4.2.2
places them). The folded value of stream i at trellis step t is y(t, i).

The state before step t is S = c_{t-1} + 2 c_{t-2} + ... + 32 c_{t-6}.
Input bit c moves state S to S' = (2 S + c) mod 64, and S' has the two
predecessors (S' div 2) + 32 b for b = 0, 1. The branch metric of a
transition with encoder outputs d_0, d_1, d_2 is
sum over i of (d_i = 0 ? y(t, i) : -y(t, i)). Path metrics are 14-bit,
taken modulo 2^14, and start at zero in every state.

The decoder runs 3K steps, step n using t = n mod K. For each S' the two
candidates PM(pred_b) + BM are compared as the 14-bit difference
(cand_1 - cand_0) mod 2^14, read as two's complement. The decision b is 1
when the difference is greater than zero, so a tie keeps b = 0. The
decision is stored for each S' and step.

After the last step the state with the greatest metric (same modulo
comparison, the lowest state of equal ones) starts the traceback. From
n = 3K - 1 down to n = K, the current state S' gives c_{n-K} = S' mod 2
when n < 2K, and the stored decision b moves to S = (S' div 2) + 32 b.
The decoded c_0 to c_{K-1} are the CQI bits o_0 to o_{O-1} followed by
the eight CRC bits.

CRC-8
~~~~~

The CRC is that of TS 36.212, section 5.1.1, with generator
D^8 + D^7 + D^4 + D^3 + D + 1, computed over o_0 to o_{O-1}. crc_ok is
set when it equals the decoded CRC bits.

Hold-off bound
--------------

The hold-off is the drain plus the fold. The drain reads at most 600
matrix rows in 600 cycles, plus a pipeline of under 40 cycles and a
switch of at most 3 cycles for each user. A fold pass over n rows takes
n cycles, plus at most 3 cycles where it starts and 2 where its rows end
mid-way through a store row. The worst subframe for the fold is one
50-PRB 16QAM user with O_ACK = O_RI = 11 on all 600 rows, and a
72-bit CQI over the rest of the matrix: ten passes of 600 rows, or
6,050 cycles. Sixteen users add at most 16 x 10 x 5 = 800 cycles of pass
overhead over the same 6,000 rows. Region writes use the idle third of
the bank cycles and stall a pass only when the pass before it was shorter
than 12 rows, by at most 12 cycles. The bound published at the
interface, 7,500 cycles, covers both cases. The testbench measures both.

Memories
========

The seven macros are IHP's single-port SRAMs, each behind a wrapper that
ties the BIST inputs inactive and A_DLY high and registers the read data
at once. The bank wrapper writes whole words; the survivor wrapper has a
bit mask, which the Viterbi decoder uses to put soft values into trellis
order one byte at a time.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - instance
     - macro
     - size (um)
     - use
   * - bank0 to bank5
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - soft-bit store, UCI area
   * - survivors
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Viterbi decisions and trellis-order soft values

At the slow corner the read access is 6.4 to 6.6 ns, so a read register
sits at the macro's pins. The survivor memory holds the decisions of
the last two passes (2K words at most, 160) and the trellis-order soft
values (ceil(3K / 8) words, 30 at most) above them.

Clocks, resets and modes
========================

There is one clock, ``core_clk``. ``core_rst_n`` is asserted
asynchronously and released through ``reset_sync``, two stages that
``test_mode`` bypasses. The modes, named as the sign-off configuration
names them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - core_clk
     - test_mode
     - scan_en
   * - func
     - 8.333 ns (8.0 ns)
     - 0
     - 0
   * - scan_shift
     - 50 ns
     - 1
     - 1
   * - scan_capture
     - 8.333 ns (8.0 ns)
     - 1
     - 0

The block comes in two speed grades on one layout, 120 MHz and 125 MHz,
which differ only in their constraints. The 125 MHz grade's periods are
given in parentheses above, and the bound on ``core_rst_n`` is one
functional period in either grade. The uncertainty (0.25 ns setup, 0.05
ns hold), the 5% OCV derates, the port budgets in nanoseconds, the 0.6 ns
skew limit and every cycle budget are the same in both grades. Every SDC
reads the period from the variable ``core_clk_period``, and the flow
repairs against the 125 MHz grade's period. The 125 MHz grade is signed
off as ``ucidmx-125``, with goals that hold its period and its longest
``set_max_delay`` to 8.0 ns.

The internal reset returns every unit to its idle state, as listed
below. The SRAM contents are kept but never read before they are written
again. The edge at which the input port takes its first beat after the
release is given in the UCIDMX interface specification, section Ready
and hold-off, and that beat is taken normally.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - state after reset
   * - ingress
     - discarding until a header, tready low during reset, error queue empty
   * - configuration
     - entries kept, rewritten by the next subframe before use
   * - store
     - no read in flight, read and transport registers invalid
   * - scheduler, rotator, shuffle
     - idle, row queue empty, no subframe pending
   * - data egress
     - skid buffer empty, tvalid low
   * - combiner
     - idle, sums cleared at the next pass, every region-full flag clear
   * - decode control, FHT, Viterbi
     - idle, next region 0, no report pending
   * - UCI egress
     - report FIFO empty, uci_valid low

Uncertainty is 0.25 ns for setup and 0.05 ns for hold in every mode,
with 5% OCV. Setup is closed at slow_1p08V_125C and hold at the slow and
fast corners. Clock gates sit behind ``clock_gate`` (store read
registers, one transport gate for each bank, row queue, FHT, Viterbi,
combiner), with the test enable
driven by ``scan_en`` or ``test_mode``. Full scan has 16 chains stitched
by location, of equal length within one flop.

Clock tree
----------

The bank rows divide the core into three regions that hold logic: channel
C1 in the north, channel C2 in the south and the hub column in the east. A
tree branch that crosses a bank row has to be routed around the banks, so
the tree is built per region. The clock pin feeds a root buffer in the
hub, which feeds, through the hub, one trunk buffer for the registers and
macros of each region and one for its clock gates. The tree builder grows
a tree below each trunk buffer and below each gate, and places each trunk
buffer at the root of its tree. A gate is assigned to the region in
which it stands, so a gate whose loads lie on both sides of a bank row
would break the rule. A project check on the final database fails on
such a gate. A gate may reach the hub and one channel, which meet east
of the banks. The tree builder can leave a root with more loads than the kit's
fanout limit of 8, so the tree stage splits every clock net above it by
location, behind one buffer for each group of at most eight loads.

The branches end at different depths, so the branch of each trunk buffer
and of each gate is compared by the mean arrival of its registers, and an
early branch gets buffers at its root, about one for each 0.09 ns that it
lacks. The buffer step is larger than the aim of 0.06 ns, so the branch
means end within about 0.09 ns of each other. A bank is clocked between
0.05 and 0.35 ns ahead of its read registers. A late bank moves up the
tree, and an early one gets small buffers in front of its clock pin. The
skew limit of 0.6 ns holds over every register and macro clock pin at
every corner, and the banks' lead counts inside it.

The insertion delay is about 2.9 ns at the slow corner, and two branches
share only the root buffer. A path between regions or branches therefore
carries about 0.27 ns of OCV at the slow corner (5% on each side of about
2.7 ns). A bank and its read registers split near the root as well, so
the bank's lead of about 0.25 ns does not gain the read path anything
over the OCV it costs.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with its long side east-west. It is sized
for 46% starting utilization, defined as the standard-cell area of the
synthesized netlist with its flops scan-replaced, over the core area less
the macros and the keep-out. The outline was computed from the netlist
of the RTL freeze and is held by the flow as a fixed figure, so a later
change of the cell area moves the utilization but not the die. The PLL
keep-out is the 300 by 300 um north-east corner, with no cells, routing
or grid on any layer.

Sizes
-----

The outline is derived from the synthesized netlist as the table below
shows, with the figures of the frozen RTL (commit ceed942, FHT_LANES = 16)
from run 07. The keep-out is counted where it overlaps the core. The
outline is fixed with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard-cell area, flops scan-replaced
     - 1,285,838 um2
   * - cell area at 46%
     - 2,795,300 um2
   * - macros (six banks and the survivor memory)
     - 993,795 um2
   * - keep-out inside the core
     - about 84,000 um2
   * - core, 3:2
     - 2,417.28 x 1,598.94 um
   * - die, with a 10 um margin
     - 2,437.44 x 1,621.62 um (3,952,601 um2)
   * - utilization of the core less macros and keep-out
     - 46.13% at freeze, 46.35% with the RTL and synthesis of run 09
   * - channel C1, of it below the keep-out
     - 491.4 um, 403.1 um
   * - channel C2
     - 509.4 um
   * - hub column
     - 792.3 um wide

Macros and channels
-------------------

The banks form two columns of three, west of a hub column that runs
along the east edge below the keep-out. The macros' pins all lie on one
long edge, and each macro faces its pins to the channel that it feeds, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - macro
     - pins face
     - place
   * - bank0, bank3
     - south
     - north edge, west and east column
   * - bank1, bank4
     - north
     - below channel C1
   * - bank2, bank5
     - south
     - back to back with bank1 and bank4
   * - survivors
     - north
     - south edge, under the east column

A vertical channel about 50 um wide separates the columns. Bank data
runs east along channel C1 (four banks) and channel C2 (two banks) to the
hub, one register stage at the pins and one in transport. A region read
is captured in the same transport register of its bank and selected into
the decoder's read register one cycle later, so no read path crosses the
die within one cycle. C1 is at least
300 um tall, with at least 200 um of it below the keep-out's south edge,
because the strip between bank3 and the keep-out is too narrow for the
hub traffic. The hub holds the rotator, shuffle, row classifier, packer
and hq_egress. The combiner and the fold address generation sit in the
east half of C1, and the Viterbi decoder above the survivor memory.

Pins
----

The pins are placed by interface, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - edge
   * - ``s_axis_sb_*``
     - west (demapper)
   * - ``m_axis_hq_*``
     - east, below the keep-out (HARQ combiner)
   * - ``core_clk``, ``core_rst_n``
     - east, just below the keep-out (PLL)
   * - ``uci_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south (MAC processor, tester)

Power grid
==========

Metal1 rails follow the rows. Metal5 straps run east-west over the cells
and over every macro, where they cross the macros' Metal4 supply pins
(VDD! and VDDARRAY! on VDD, VSS! on VSS). TopMetal1 straps run
north-south and carry the block's supply pins. TopMetal2 belongs to the
chip. The grid stops at the keep-out. Metal5 straps take no more than a
fifth of its tracks, because the transport wiring over the banks needs
Metal5. Static IR drop is at most 3% per rail, fed where the chip's
TopMetal2 straps cross the TopMetal1 pins. The chip's straps are assumed
to run east-west with one VDD and one VSS strap in every 100 um, VDD at
25 um and VSS at 75 um above each multiple of 100 um from the die's
south edge. Each crossing with a TopMetal1 strap of the same net outside
the keep-out is a feed point, about 500 for each net. The 3% covers the
block's grid from these points on. The drop in the chip's TopMetal2 and
package comes on top, and the strap assumption is part of the
integration notes.

Budgets
=======

Paths
-----

The paths that set the clock are the bank read (6.6 ns access plus 5%
OCV, about 1 ns left for wire, setup and skew), the add-compare-select
loop of the Viterbi decoder (a 14-bit add, a modulo compare and a select
in one cycle, with butterfly links spanning its 64 units) and the FHT
butterflies (one registered stage each). Banks are clocked up to 0.35 ns
ahead of their neighbouring registers, which helps the input hold. The
read gains nothing from it, because the OCV between a bank and its read
registers costs about as much (section 7.1). Clock skew is at most
0.6 ns over registers and macro clock pins.

Cycles
------

The cycle budgets are listed below. A subframe lasts 120,000 cycles and
a symbol 8,571. FHT_LANES is a multiple of 8 from 16 to 32, and the
transform issues FHT_LANES / 8 quarter transforms a cycle. T is the
number of cycles that it takes to issue the 32 transforms of an 11-bit
field, T = ceil(128 / (FHT_LANES / 8)): 64 at 16 lanes, 43 at 24 and 32
at 32. The report budgets depend on the work that the store does while
the report is decoded: the store is idle or loading, or a drain or fold
runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - budget
   * - drain, last input beat to last data beat
     - 700 cycles (600 rows at one a cycle, plus pipeline)
   * - hold-off, last input beat to tready high
     - 7,500 cycles (section 5.6)
   * - (32, O) field
     - 1 to 32 transforms, FHT_LANES / 32 transforms a cycle
   * - 11-bit (32, O) report, store idle or loading
     - at most T + 35 cycles between consecutive reports with 16 queued:
       99 at 16 lanes, 78 at 24, 67 at 32
   * - 11-bit (32, O) report, a drain or fold running
     - at most T + 152 cycles between consecutive reports with 16
       queued: 216 at 16 lanes, 195 at 24, 184 at 32
   * - 72-bit CQI, store idle or loading
     - 3 x 80 forward steps, 160 traceback steps, under 1,200 cycles
       between reports with 16 queued
   * - 72-bit CQI, a drain or fold running
     - at most 535 cycles more than with the store idle or loading

A report interval runs from the first beat of one report on ``uci_*`` to
the first beat of the next report of the same subframe. "With 16 queued"
means that the fold has written the region of every user before the
decoder reaches it, as when the 16 users of a subframe wait for decoding,
and that ``uci_ready`` is held high. The budgets are for two reports of
one region or of adjacent regions.

The decoder takes a region as soon as the fold has written it, so the
first users of a subframe can be decoded while the fold of its later
users still runs, at any pace. The subframe's own drain ends before its
fold starts and never meets its decoding. The next subframe loads once
the fold has read its last entry, and its drain and fold follow its
load. At the carrier's pace its symbols take a whole subframe to arrive,
so a subframe's decoding meets its own fold and then at most the next
subframe's load. Decoding meets the next subframe's drain and fold only
when subframes come faster than that, as when they are sent back to
back.

The decoder reads a region's header word when it moves to the next
region and four codeword words for each (32, O) field. It issues one read
at a time and does not prefetch, so each cycle in which a read is refused
adds one cycle to the report. With no read refused, two reports of one
user are T + 21 cycles apart and the first report of a region follows the
previous report by T + 29, made up as below. Each region between them
that sends no report (a user whose fields are all empty) adds its header
read, 8 cycles and that read's wait.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - region change: release, header read and its return, header decode
     - 8
   * - dispatch, four codeword reads and their return
     - 10
   * - transform start
     - 1
   * - transform issue
     - T
   * - butterfly stages and maximum search
     - 8
   * - result and report load
     - 2

A region read is refused in every cycle with a drain or fold row read, in
a cycle in which the load writes its bank, and in a cycle in which the
region-write slot holds a write to its bank. The slot's write leaves in
the first cycle without a row read or a load write to its bank, and the
next write can enter the slot in the same cycle. So in a cycle free of row
reads a read is refused only by a write to its own bank, which then
leaves. The longest wait of one read follows from these rules and from
the work in the store while the read waits, as listed below. A fold
counts from its first row read to its last region write, and it may be
the fold of the subframe's own later users or that of the next subframe.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - work in the store
     - read on banks 1 to 5
     - read on bank 0
   * - load or none
     - 1 cycle, 2 where a column ends
     - 1 cycle, 2 where a column ends
   * - drain
     - 2 cycles
     - 2 cycles
   * - fold
     - 13 cycles
     - 42 cycles

- Load. The load writes bank (r + c) mod 6, one beat at a time, so it
  writes a read's bank at most once before the read is granted, and twice
  where the last row of a column and the first row of the next fall on the
  same bank. The reads of one report meet at most one column end.
- Drain. The drain reads a store row in two cycles and leaves the next
  cycle free, and it writes no region.
- Fold, row reads. A pass whose last store row ends on its second read is
  followed at once by the next pass, so row reads can run on. A store row
  holds one of the shuffle's three slots from its issue until its last
  matrix row leaves, at least 7 cycles, so a run of row reads lasts at
  most 6 cycles.
- Fold, banks 1 to 5. A pass writes its four words on successive banks,
  and no two writes in a row fall on one of these banks, so a read is
  refused by at most one write. It waits at most for a run, that write's
  cycle and another run, 13 cycles.
- Fold, bank 0, writes. The last word of a field that ends on bank 0 is
  followed by the region header, and the headers of users that fold
  nothing follow one another. The combiner holds at most three headers
  ready (held, in its request register and in the slot), so it fills at
  most three adjacent free cycles, and each further header takes two
  cycles. While a header that the read will lose is still in the
  scheduler's queue or header register, the rows behind it cannot be
  taken, so only the three store rows in the shuffle's slots are read.
  Their row reads separate at most four groups of adjacent free cycles,
  each with at most three lost. Once the last such header has left the
  scheduler, at most three more are lost. With the field's word, a read
  loses at most 1 + 12 + 3 = 16 free cycles.
- Fold, bank 0, row reads. Before the last such header leaves, the three
  store rows give 6 row-read cycles. After it, at most one store row is
  read for each of the three lost cycles and the grant, and at most six
  more after passes that end on a second read, because the combiner takes
  no more than two passes before it has written one, and the shuffle and
  its output register hold four store rows. That gives 6 + 20 row-read
  cycles, and with the 16 lost cycles a wait of at most 42 cycles.
- Fold, end. After the fold's last row read, the combiner's last writes
  can meet the next subframe's first load writes. A read then waits only
  in cycles with a load write or a region write on its bank. Load writes
  reach one bank at most twice in six cycles, and the region writes cost
  the read no more free cycles than above (16 on bank 0, 1 on banks 1 to
  5), so it waits at most 26 cycles on bank 0 and 3 on banks 1 to 5,
  within the fold's figures.

The reads of one report are the header read at a region change and four
codeword words, of which at most one lies on bank 0 (word 6 of RI, word
12 of CQI). While a fold runs they wait at most 42 + 42 + 3 x 13 = 123
cycles, while a drain runs 10, and with the store idle or loading 6,
which the budget table adds to the T + 29 cycles of a region change. The
figure for a fold takes every read of the report at its own longest
wait.

A 72-bit CQI's 30 region reads, five of them on bank 0, wait at most
5 x 42 + 25 x 13 = 535 cycles while a drain or fold runs, on top of its
budget with the store idle or loading. So the derived figure for a
72-bit CQI stays under 1,200 cycles only with the store idle or loading.

Decoding 16 users at their largest fields, each with one 72-bit CQI and
two 11-bit fields, takes at most 16 x (1,200 + 535 + 2 x 216) = 34,672
cycles at 16 lanes, 28.9% of a subframe. This figure counts every report
at its figure for a running fold, so it holds at any pace, with the
subframe's own fold beside its first users and with the next subframe's
drain and fold when subframes come back to back. At the carrier's pace
the decoding therefore ends long before the next subframe's fold needs
the regions. The count with the figures for an idle or loading store,
16 x (1,200 + 2 x 99) = 22,368 cycles (18.6%), applies only to a
subframe whose fold has ended before its first report and whose decoding
meets at most a load.

Verification and sign-off
=========================

The level is ``ucidmx``, configured in its sign-off configuration, which
includes the locked limits. The reference model is bit-exact with the RTL
for every port transfer, including ties and saturation, and generates the
testbench's cases. The testbench prints the figures listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - N
   * - ``FIGURE drain_cycles N``
     - worst subframe of the run, only in runs whose data output is never
       held off
   * - ``FIGURE cqi_cycles N``
     - largest interval between consecutive 72-bit CQI reports with 16
       queued
   * - ``FIGURE report11_cycles N``
     - largest interval between consecutive 11-bit (32, O) reports with 16
       queued
   * - ``FIGURE holdoff_cycles N``
     - hold-off, last input beat to tready high (section 10.2)

