================================================================================
UCIDMX interface specification
================================================================================

.. sectnum::

``ucidmx`` takes the demapper's soft bits and each subframe's
configuration on one AXI4-Stream input. It sends the data rows to the HARQ
combiner on a second stream and the decoded UCI fields to the MAC
processor as reports. This document defines everything that is seen at
its ports, including the order of events wherever two requests can meet
on one bank, region or port, and it is complete enough to verify the
block from. The algorithms behind the reports are defined in the UCIDMX
specification, section 5.

Conventions
===========

All ports are synchronous to the rising edge of ``core_clk`` except
``core_rst_n``. A transfer on a valid/ready interface happens in a cycle
in which both valid and ready are high at the rising edge. Bit fields are
written ``[msb:lsb]``. Reserved bits of an input are ignored, and reserved
bits of an output are driven low.

A soft bit is a 5-bit two's-complement value from -16 to +15. A positive
value means that the coded bit is more likely 0. An entry is one
subcarrier's four soft bits, 20 bits wide, with soft bit b in bits
``[5b+4:5b]``. QPSK uses soft bits 0 and 1 of an entry, 16QAM all four.

Ports
=====

The ports are listed in the following table. Every output is driven
directly by a register, and every input is captured by a register before
it reaches any logic other than that register's enable.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 120 MHz (8.333 ns)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous reset, active low, released synchronously
   * - ``s_axis_sb_tdata``
     - in
     - 64
     - soft-bit input stream, three entries or one configuration word
   * - ``s_axis_sb_tvalid``
     - in
     - 1
     - input beat valid
   * - ``s_axis_sb_tready``
     - out
     - 1
     - input beat accepted
   * - ``s_axis_sb_tlast``
     - in
     - 1
     - last beat of a configuration packet or of a symbol
   * - ``s_axis_sb_tuser``
     - in
     - 2
     - beat kind (table in section 4.1)
   * - ``m_axis_hq_tdata``
     - out
     - 256
     - data output to the HARQ combiner, one subcarrier row a beat
   * - ``m_axis_hq_tvalid``
     - out
     - 1
     - output beat valid
   * - ``m_axis_hq_tready``
     - in
     - 1
     - output beat accepted
   * - ``m_axis_hq_tlast``
     - out
     - 1
     - last beat of a user's data
   * - ``m_axis_hq_tuser``
     - out
     - 1
     - first beat of a user's data
   * - ``uci_data``
     - out
     - 64
     - UCI report beat to the MAC processor
   * - ``uci_valid``
     - out
     - 1
     - report beat valid
   * - ``uci_ready``
     - in
     - 1
     - report beat accepted
   * - ``uci_last``
     - out
     - 1
     - last beat of a report
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizer, enables clock gates
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, driven low in the RTL until scan insertion

``test_mode`` and ``scan_en`` must be low in functional operation, which
is entered and left only while ``core_rst_n`` is low, four or more rising
edges of ``core_clk`` before its release. In test, a change of either input
must come at least 33.332 ns (four functional periods) before the next
rising edge of ``core_clk`` and at least 1 ns after the previous one, both
counted from the mean clock arrival at the registers as in section 8, and
for these two inputs this replaces the scan-shift budget of that section.
Capture is launch-off-capture only. The implementation constraints rely on
this rule, because they time every path from the two inputs over four
cycles.

Subframe geometry
=================

The carrier has 50 PRBs, or 600 subcarriers. A symbol is sent as 200
beats, beat R carrying subcarriers 3R, 3R+1 and 3R+2. The columns of a
subframe are its data symbols in the order sent, column 0 first. The
header gives the number of columns sent, N_col (11 or 12).

A user with first PRB P0 and PRB count N_PRB owns subcarriers 12 P0 to
12 (P0 + N_PRB) - 1. Its interleaver matrix (TS 36.212, section 5.2.2.8)
has M_sc = 12 N_PRB rows and C_u columns (12, or 11 when the user is
shortened for sounding). Matrix row r is the user's subcarrier 12 P0 + r,
and matrix column c is column c of the subframe. An entry (r, c) is the
soft-bit entry of that subcarrier in that column.

Input stream
============

Beat kinds
----------

``s_axis_sb_tuser`` gives the kind of each beat, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - tuser
     - kind
     - content
   * - 0
     - symbol beat
     - three entries in bits [19:0], [39:20] and [59:40], bits [63:60]
       reserved
   * - 1
     - subframe header
     - section 4.2
   * - 2
     - user word 0
     - section 4.3
   * - 3
     - user word 1
     - section 4.3

A subframe is sent as one configuration packet followed by N_col symbol
packets. The configuration packet is the header beat followed by two
beats for each of the U users (word 0, then word 1), with TLAST on the
last beat (word 1 of the last user). A symbol packet is 200 symbol beats
with TLAST on beat 199 and on no other beat.

Subframe header
---------------

The header beat has the fields listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - [4:0]
     - U
     - number of users, 1 to 16
   * - [11:8]
     - N_col
     - columns sent, 11 or 12
   * - [23:16]
     - tag
     - subframe tag, returned in every report of the subframe
   * - others
     - reserved
     -

User configuration
------------------

User words 0 and 1 carry the fields listed below. Users are numbered
0 to U-1 in the order sent, and this number is the user index of the
data output and of the reports.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - word
     - bits
     - field
     - meaning
   * - 0
     - [5:0]
     - P0
     - first PRB, 0 to 49
   * - 0
     - [13:8]
     - N_PRB
     - PRB count, 1 to 50 - P0
   * - 0
     - [16]
     - qam16
     - QPSK (Qm = 2) when 0, 16QAM (Qm = 4) when 1
   * - 0
     - [20]
     - short
     - C_u = 12 when 0, C_u = 11 when 1
   * - 0
     - [27:24]
     - O_ACK
     - ACK bits, 0 to 11
   * - 0
     - [35:32]
     - O_RI
     - RI bits, 0 to 11
   * - 0
     - [46:40]
     - O_CQI
     - CQI bits, 0 or 3 to 72
   * - 0
     - [49:48]
     - rank
     - rank assumed by the CQI size, minus one (0 to 3)
   * - 1
     - [11:0]
     - Q'_ACK
     - coded ACK symbols (entries)
   * - 1
     - [27:16]
     - Q'_RI
     - coded RI symbols (entries)
   * - 1
     - [44:32]
     - Q'_CQI
     - coded CQI symbols (entries), including those that ACK punctures
   * - both
     - others
     - reserved
     -

Configuration checks
--------------------

Each user is checked as its words arrive. A user that fails any check is
rejected. The checks and the bit that each sets in the error code of
section 6.2 are listed below (M_sc = 12 N_PRB).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - the user is rejected when
   * - 0
     - allocation
     - N_PRB = 0, or P0 > 49, or P0 + N_PRB > 50
   * - 1
     - overlap
     - a PRB of the user belongs to an earlier user of the subframe that
       was not rejected
   * - 2
     - columns
     - C_u = 12 while N_col = 11
   * - 3
     - size
     - O_ACK > 11, or O_RI > 11, or O_CQI is 1, 2 or above 72
   * - 4
     - offsets
     - Q'_X = 0 while O_X > 0, or Q'_X > 0 while O_X = 0 (X = ACK, RI,
       CQI), or Q'_ACK > 4 M_sc, or Q'_RI > 4 M_sc, or
       Q'_RI + Q'_CQI > C_u M_sc

A rejected user still occupies its user index. It sends no data beats, is
not folded, and gives exactly one user-error report in its place among the
subframe's reports. The rest of the subframe is processed normally. A
rejected user's PRBs are not reserved, so a later user on them is not an
overlap. The overlap check is made on the user's PRB range even when the
allocation check fails.

The header is checked too. U must be 1 to 16 and N_col 11 or 12. A
header that fails gives one subframe-error report with code 1, and the
whole subframe is discarded (section 4.5).

Framing and discarded beats
---------------------------

The input parser is either inside a subframe, after an accepted header,
or discarding. It discards after reset, after a subframe
error, and once a subframe has been completely received. While
discarding, every beat is accepted and dropped until a beat with tuser = 1,
which is taken as a header.

Inside a subframe, each of the following is a framing error:

- a beat whose tuser is not the kind expected at that point (a header
  beat is always taken as a new header, as described below),
- TLAST on a beat that is not the last of its packet (a valid header
  with TLAST included),
- a missing TLAST on the last beat of a packet.

A framing error discards the subframe. One subframe-error report with
code 2 is sent, no data beat or report of that subframe is sent, and the
parser discards. A header beat that arrives inside a subframe ends it
with a framing error and is itself taken as the next header.

A subframe that completes without a header or framing error is
processed, that is drained, folded and decoded.

Ready and hold-off
------------------

``s_axis_sb_tready`` is low while ``core_rst_n`` is low. After the
release it rises at the third rising edge of ``core_clk``, so a beat
offered from the first edge on is taken at the fourth. A release
within the reset synchronizer's recovery time before an edge may be
seen only at the next edge, which then counts as the first. After that,
tready is high except in these cases:

- from the second cycle after the second-to-last beat of a subframe is
  accepted until the cycle after the next beat is accepted, in every
  cycle that follows one in which tready was high. While the demapper
  holds back a subframe's last beat, tready is therefore high at most
  every other cycle, and it is low in the cycle after the beat in the
  last position is accepted, whatever that beat is,
- from the cycle after the last beat of a processed subframe is accepted
  until the subframe's fold has read its last entry (the hold-off),
- while two or more subframe-error reports have been found and not yet
  sent (tready may then be low).

A subframe sent at full rate loses at most one cycle to the first case.

With ``m_axis_hq_tready`` and ``uci_ready`` held high and the
previous subframe's decoding finished, the hold-off lasts at most
7,500 cycles (the bound is derived in the specification, section 5.6). The
demapper must buffer the beats that it produces meanwhile. The bound is
below one symbol (8,571 cycles), so at most one symbol and the next
configuration packet wait. A fold that waits for a region that the
previous subframe's decoding still holds lengthens the hold-off, and so
does back-pressure on either output.

Data output
===========

Content
-------

The drain sends, for each user in user-index order that is not rejected,
each matrix row r = 0 to M_sc - 1 that holds at least one data or
ACK-on-data entry, as one beat. The classes of the entries are defined
in the specification, section 5.2. Data entries and ACK-on-data entries
of the row are packed in column order from entry 0. An ACK-on-data entry
is sent as all zeros, so that the user's data keeps the length
G = C_u M_sc Qm - Q_CQI - Q_RI of TS 36.212, section 5.2.2.7. RI, CQI
and punctured-CQI entries are not sent. A beat holds the fields below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - [20e+19:20e]
     - entry e
     - entries 0 to 11, with soft bits 2 and 3 zero for QPSK users and
       the entries at and above the count zero
   * - [243:240]
     - count
     - number of valid entries, 1 to 12
   * - [247:244]
     - user
     - user index
   * - [248]
     - qam16
     - the user's modulation
   * - [255:249]
     - reserved
     -

``m_axis_hq_tuser`` is high on the first beat of a user and
``m_axis_hq_tlast`` on its last. A user whose rows hold no data or
ACK-on-data entry sends no beat. The beats of a subframe are sent in
order, users in index order and rows in increasing r.

With ``m_axis_hq_tready`` held high the last data beat of a subframe is
sent within 700 cycles of the last input beat of that subframe.
Back-pressure delays the drain and, with it, the fold and the hold-off.

UCI reports
===========

Report order
------------

Each processed subframe gives, for each user in index order, its ACK
report (if O_ACK > 0), then its RI report (if O_RI > 0), then its CQI
report (if O_CQI > 0), or one user-error report for a rejected user. A
user that is not rejected and has no UCI field gives no report. The
reports of one subframe are sent in that order, and all of them before
any report of a later subframe.

Subframe-error reports come from the input parser as the error is found.
Such a report may be sent before, between or after the reports of an
earlier subframe that is still being decoded. It never splits another
report, and two subframe-error reports keep the order of their errors.
Beyond that the order between the two sources is free.

Report header
-------------

Every report starts with a header beat with the fields below. Payload
beats follow for ACK, RI and CQI reports. ``uci_last`` marks the last
beat of each report.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - [63:56]
     - tag
     - subframe tag from the header
   * - [55:52]
     - user
     - user index (0 for a subframe error)
   * - [51:48]
     - kind
     - 0 ACK, 1 RI, 2 CQI, 4 user error, 5 subframe error
   * - [47]
     - crc_ok
     - set in a CQI report of more than 11 bits when the CRC-8 matched,
       else 0
   * - [46]
     - rank_mismatch
     - set in an RI report when the decoded rank differs from the
       configured rank
   * - [38:32]
     - O
     - number of payload bits (0 for errors)
   * - [29:16]
     - metric
     - decision metric, 14-bit two's complement (section 6.4), 0 in error
       reports
   * - [4:0]
     - code
     - error code, as in section 4.4 for a user error, and 1 (header) or
       2 (framing) for a subframe error, 0 in ACK, RI and CQI reports
   * - others
     - reserved
     -

Payload
-------

Payload bit n is the decoded bit o_n (n = 0 to O - 1), carried in bit
n mod 64 of payload beat n div 64. So a report of O bits has
ceil(O / 64) payload beats after its header, and a 72-bit CQI has two.
Payload bits n >= O, the unused upper bits of the last payload beat, are
zero. For a CQI over 11 bits the payload is the CQI alone, without the
CRC.

Decision metric
---------------

For a (32, O) field the metric is the correlation of the winning
codeword. For a 1- or 2-bit field it is the correlation of the winning
hypothesis, as defined in the specification, section 5.5. For a CQI
over 11 bits it is zero.

Rank mismatch
-------------

For an RI report of a user with O_CQI > 0, the decoded rank is
1 + the RI value, where the value reads o_0 as its most significant bit.
rank_mismatch is set when the decoded rank differs from rank + 1 of the
user's configuration. The MAC should then discard that user's CQI and
data. With O_CQI = 0 the flag is 0.

Reset
=====

``core_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer (bypassed when ``test_mode`` is high). While the
internal reset is asserted every valid and ready output is low, every
unit returns to idle, and the following state is lost: a subframe being
loaded, drained or folded, any region not yet decoded, and queued reports.
The memories keep their contents, which nothing reads before it is
written again.

An output packet cut off by reset is abandoned. Its remaining beats are
never sent, and the next data beat or report after reset is the first beat
of a new packet (``m_axis_hq_tuser`` high, or a report header). After
reset the input parser discards until a header, so beats that the
demapper still sends of a cut-off subframe are dropped. The first header
accepted after reset starts a subframe normally, also when it is the
first beat that ``s_axis_sb_tready`` takes after the release (section
4.6).

Timing budgets
==============

The budgets at the ports are those of the sign-off limits, listed below.
They count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - interface
     - edge
     - input delay (min, max)
     - output delay (min, max)
   * - ``s_axis_sb_*``
     - west
     - 0.1, 3.3 ns
     - 0.0, 3.3 ns
   * - ``m_axis_hq_*``
     - east
     - 0.1, 4.2 ns
     - 0.0, 4.2 ns
   * - ``uci_*``
     - south
     - 0.1, 4.5 ns
     - 0.0, 4.5 ns
   * - test ports, in scan shift
     - south
     - 0.1, 20 ns
     - 0.0, 20 ns
