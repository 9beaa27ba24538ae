====================
Tuloma-FFT interface
====================

``tuloma_fft`` has a descriptor port and a sample fetch port on its west edge, a
result port on its east edge, and a timebase chain and register ring that pass
from its north edge to its south edge. Every data input is captured by a
register next to its pin with no logic in front of it, except that
``fetch_req_ready`` reaches the request registers through one multiplexer level.
Every data output comes straight from a register. Budgets are input or output
delays, counted from the mean clock arrival at the port registers. The clocking,
reset timing and arithmetic are given in the Tuloma-FFT specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 12 10 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock at the centre of the edge, 909 ps in ``func`` (1.1 GHz,
       which also serves a 1.0 GHz chip), 10 ns in ``shift``
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - (``clk``)
     - west
     - Core reset, active low, asynchronous at the pin, synchronized inside
   * - ``ring_rst_n``
     - in
     - 1
     - (``ring_clk``)
     - west
     - Ring reset, active low, asynchronous at the pin, synchronized inside
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - 1 shifts the chains and enables every clock gate, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - east
     - 1 in ``shift``, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     - east
     - Chain inputs, ``shift`` only
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - east
     - Chain outputs, ``shift`` only
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - west
     - 400 ps
   * - ``desc_data``
     - in
     - 72
     - ``clk``
     - west
     - 400 ps, layout below
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - west
     - 400 ps
   * - ``fetch_req_valid``
     - out
     - 1
     - ``clk``
     - west
     - 650 ps
   * - ``fetch_req_addr``
     - out
     - 12
     - ``clk``
     - west
     - 650 ps, word address
   * - ``fetch_req_ready``
     - in
     - 1
     - ``clk``
     - west
     - 650 ps
   * - ``fetch_rsp_valid``
     - in
     - 1
     - ``clk``
     - west
     - 650 ps
   * - ``fetch_rsp_data``
     - in
     - 128
     - ``clk``
     - west
     - 650 ps, four samples
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps, first beat of a window
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps, last beat of a window
   * - ``res_control``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps, control flag of the window
   * - ``res_carrier``
     - out
     - 2
     - ``clk``
     - east
     - 450 ps, carrier of the window
   * - ``res_deadline``
     - out
     - 20
     - ``clk``
     - east
     - 450 ps, deadline of the window
   * - ``res_exponent``
     - out
     - 4
     - ``clk``
     - east
     - 450 ps, block exponent
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - east
     - 450 ps, four bins
   * - ``timebase_in``
     - in
     - 20
     - ``clk``
     - north
     - 350 ps
   * - ``timebase_out``
     - out
     - 20
     - ``clk``
     - south
     - 350 ps, the timebase register
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - 4 ns
   * - ``ring_in_data``
     - in
     - 46
     - ``ring_clk``
     - north
     - 4 ns, packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 4 ns
   * - ``ring_out_data``
     - out
     - 46
     - ``ring_clk``
     - south
     - 4 ns, packet

The module header lists the ports in the order of the table.

Descriptor port
===============

A descriptor is transferred at every ``clk`` edge at which ``desc_valid`` and
``desc_ready`` are both 1. ``desc_ready`` comes from a register and does not
depend on ``desc_valid``. It is 0 while the core is in reset, while
``CONTROL.intake`` is 0 and while the queue is full. Otherwise it is 1 for
single cycles and never 0 for more than five cycles in a row. After a transfer
it stays 0 until the descriptor has entered the queue or been discarded, so the
port takes at most one descriptor every five cycles (every three for an invalid
size code).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 13:0
     - Sample address A of the window past the cyclic prefix, in samples
       (0 to 16383)
   * - 16:14
     - Size code c = log2(N) - 7, 0 to 5 for 128 to 4,096 points. Codes 6 and 7
       are invalid.
   * - 18:17
     - Carrier
   * - 19
     - Control flag
   * - 39:20
     - Deadline in timebase ticks
   * - 55:40
     - Coefficient I, Q1.15
   * - 71:56
     - Coefficient Q, Q1.15

A descriptor with an invalid size code is accepted like any other, then
discarded, and counted in ``INVALID_COUNT``. It causes no fetch and no result.

Fetch port
==========

A sample is 32 bits, with I in bits 15:0 and Q in bits 31:16. Lane k of a
128-bit word is bits 32k+31 to 32k and holds sample 4w + k of buffer word w.
A window of N samples at sample address A is read as the words from A >> 2
onwards, N/4 of them when A is a multiple of 4 and N/4 + 1 otherwise, with word
addresses wrapping modulo 4096. Window word j (j = 0 to N/4 - 1), lane k, is
sample A + 4j + k modulo 16384.

``fetch_req_valid`` and ``fetch_req_addr`` are held until a ``clk`` edge at which
``fetch_req_ready`` is 1, and the request is accepted at that edge. Only a core
reset withdraws a request. The sample buffer answers every accepted request
with one word, one word for each cycle in which ``fetch_rsp_valid`` is 1, in
request order and without backpressure. The response to a request accepted at
edge e is sampled at one of the edges e + 1 to e + 64 (the longest response
latency is 64 cycles). The block requests only what it can store. The samples
of a window must stay unchanged in the sample buffer until its first result beat
(Tuloma-FFT specification, Queue and scheduling).

Result port
===========

A window's result is N/4 beats in consecutive cycles with ``res_valid`` at 1.
``res_first`` is 1 on beat 0 and ``res_last`` on beat N/4 - 1.
``res_control``, ``res_carrier``, ``res_deadline`` and ``res_exponent`` are
constant over the window's beats. They and ``res_data`` are meaningful only
while ``res_valid`` is 1. The demapper accepts every beat. The identity fields
are there because deadline order and control promotion can deliver two windows
of one carrier out of posting order.

Beat t carries positions 4t to 4t + 3 in lanes 0 to 3, lane k in bits 32k+31
to 32k with I in the low half and Q in the high half. Position n (m bits,
N = 2^m, S = floor(m/2)) holds bin::

   digit_s(n) = (n >> (m - 2 - 2s)) & 3             s = 0 .. S-1
   k(n)       = sum of digit_s(n) * 4^s over s = 0 .. S-1
                + (n & 1) * 4^S                     only when m is odd

For an even m this is base-4 digit reversal of n. A lane holds C X[k] 2^-e up
to rounding, where X[k] is bin k of the DFT of the window, C the coefficient and
e the value of ``res_exponent``. The exact value is defined in the Tuloma-FFT
specification, Number formats and Transform.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Points
     - Beat
     - Positions
     - Bins in lanes 0 to 3
   * - 128
     - 0
     - 0 to 3
     - 0, 64, 16, 80
   * - 128
     - 1
     - 4 to 7
     - 32, 96, 48, 112
   * - 128
     - 31
     - 124 to 127
     - 47, 111, 63, 127
   * - 256
     - 0
     - 0 to 3
     - 0, 64, 128, 192
   * - 256
     - 1
     - 4 to 7
     - 16, 80, 144, 208
   * - 256
     - 63
     - 252 to 255
     - 63, 127, 191, 255

Timebase
========

``timebase_in`` is captured by one 20-bit register, which drives
``timebase_out`` and the deadline logic with no other logic. Instance k of the
column therefore sees the chip's timebase k + 1 cycles late. The register has no
reset. After power-up ``timebase_out`` is unknown until the first edge that
samples a known ``timebase_in``, and it keeps passing the timebase during a core
reset.

Register ring
=============

The ring carries one 46-bit packet per ``ring_clk`` cycle with ``ring_in_valid``
or ``ring_out_valid`` at 1, without backpressure. A packet sampled at
``ring_in`` at one edge leaves on ``ring_out`` from the next edge, so a node
adds two ``ring_clk`` cycles between its pins (one port register at each).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 45:44
     - Opcode: 0 read, 1 write, 2 read response, 3 write response
   * - 43:40
     - Hop count
   * - 39:32
     - Register address
   * - 31:0
     - Data

A node executes a request (opcode 0 or 1) whose hop count is 0 and sends the
response in its place. It decrements the hop count of any other request and
forwards it, and forwards responses unchanged. A response keeps the request's
address.

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 10 25

   * - Request
     - Condition
     - Response opcode
     - Hop count
     - Data
   * - Read
     - Read copy valid
     - 2
     - 0
     - Register value
   * - Read
     - Read copy stale
     - 2
     - 4'hF (not ready)
     - 0
   * - Write
     - Crossing idle, write taken
     - 3
     - 0
     - 1
   * - Write
     - Crossing busy, write dropped
     - 3
     - 0
     - 0
   * - Write
     - Address without a writable register, write refused
     - 3
     - 0
     - 2

The registers live in the core domain and are reset by the core reset only.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x7F0F0103 (``tuloma_fft``), 0x7F0F0203 (``tuloma_fft_square``)
     - [7:0] revision of the function: 0x00 in release 1.0, 0x01 in releases
       1.1 to 1.4, 0x02 in releases 1.5 to 1.7 and 0x03 in release 1.8.
       Releases 1.2 to 1.4 change power, speed and layout, not function. From
       release 1.4 the byte comes from tie cells that a metal fix can
       reconnect. [15:8] outline: 0x01 for ``tuloma_fft`` and 0x02 for the
       square outline ``tuloma_fft_square`` (from release 1.6). [31:16]
       constant 0x7F0F.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000003
     - [0] ``intake``, descriptors allowed. [1] ``promote``, control promotion
       and suspension allowed.
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0x00000000
     - [31:0] any value
   * - 0x03
     - ``STATUS``
     - RO
     - 0x00000000
     - [4:0] queue occupancy. [7:5] slot 0 state. [10:8] slot 1 state. [11] a
       transform is suspended.
   * - 0x04
     - ``DONE_COUNT``
     - RO
     - 0x00000000
     - [31:0] windows delivered
   * - 0x05
     - ``LATE_COUNT``
     - RO
     - 0x00000000
     - [31:0] windows delivered after their deadline
   * - 0x06
     - ``INVALID_COUNT``
     - RO
     - 0x00000000
     - [31:0] descriptors discarded for an invalid size code, counted at
       the second ``clk`` edge after the transfer
   * - 0x07
     - ``QUEUE_PEAK``
     - RW
     - 0x00000000
     - [4:0] highest queue occupancy since the core reset or since the last
       write to this address that the core applied. Any written value
       restarts it.
   * - 0x08 to 0xFF
     -
     - RO
     - 0x00000000
     - Read 0

The counters wrap at 2^32. Queue occupancy counts every entry, tagged or not.
The slot state codes are 0 FREE, 1 LOADING, 2 LOADED, 3 COMPUTING and
4 SUSPENDED, for the states of the Tuloma-FFT specification, Queue and
scheduling.

Only ``CONTROL``, ``SCRATCH`` and ``QUEUE_PEAK`` take writes. A write to any
other address is refused, whether the crossing is idle or busy. It is answered
in the node's two cycles, is not passed to the core, and leaves the crossing
and the read copy as they were.

Release 1.0 has no ``QUEUE_PEAK`` and reads 0 at 0x07. Releases 1.0 to 1.4
refuse no write. They take or drop a write to a read-only or unused address
like any other write. It changes nothing, and a taken one holds the crossing
until its acknowledge has returned.

The ring side reads a copy of the registers that the core takes at a ``clk``
edge, its launch edge (Tuloma-FFT specification, Register crossings). Let o(k)
be the queue occupancy in the ``clk`` cycle that follows edge k, which is the
value that ``STATUS`` copies at edge k + 1. ``QUEUE_PEAK`` in a copy launched at
edge L is the largest o(k) for S <= k < L. The start edge S is the later of

* the edge at which the core applies the last write to 0x07 before L, and
* the last edge of the core reset.

A copy launched at the edge at which a write to 0x07 is applied still holds the
peak from before the write. Within one copy ``QUEUE_PEAK`` is at least the
occupancy in ``STATUS``, and it is at most 24. Two reads can return different
copies, so a ``STATUS`` read can show a higher occupancy than an earlier
``QUEUE_PEAK`` read.

The core applies a taken write at the third or fourth ``clk`` edge after the
``ring_clk`` edge that raises its request, which is the edge after the one that
samples the write packet. The two clocks are asynchronous, so an occupancy change
at one of those four ``clk`` edges may or may not be counted in the restarted
peak. The same holds for the copy that a read returns: it was launched at least
two and less than eight ``ring_clk`` cycles before the read is sampled, so a
read reflects changes up to that launch.

Resets at the ports
===================

While the core is in reset ``desc_ready``, ``fetch_req_valid`` and
``res_valid`` are 0 and fetch responses are ignored. While the ring domain is in
reset ``ring_out_valid`` is 0 and ``ring_in`` is ignored. Edges below are
counted from the first edge of the pin's own domain clock that samples the pin
high.

* Descriptor port. ``desc_ready`` can rise after the fourth ``clk`` edge, so a
  descriptor presented in the first cycle after the reset ends is transferred
  at the fifth edge.
* Fetch port. A response is sampled normally from the third ``clk`` edge. No
  response is due then, because the reset outlasts the response latency.
* Ring. A packet sampled at the fourth ``ring_clk`` edge is the first one
  handled, so a packet presented in the first cycle after the reset ends gets
  its response. A read taken then gets the not-ready response, and a write
  finds the crossing idle and is taken.

On entry, the handshake outputs (``desc_ready``, ``fetch_req_valid``,
``ring_out_valid``) are 0 after the third edge that samples the pin low, one
cycle before the rest of the domain takes its reset values, so no transfer
completes while the logic behind a port is in reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two descriptors with equal control flag and deadline
     - Queued in arrival order while the deadline order holds (next row).
   * - Insertion with the queued deadlines outside one interval d to
       d + 2^19 - 1
     - Deadline order holds while every insertion since the queue was last
       empty has found all queued deadlines, its own included, in one interval
       d to d + 2^19 - 1 (modulo 2^20). Otherwise the order is unspecified,
       and every window is still delivered once.
   * - Descriptor against a full queue
     - ``desc_ready`` is 0 and the descriptor waits at the port.
   * - Descriptor with size code 6 or 7
     - Accepted when ``desc_ready`` is 1, discarded, ``INVALID_COUNT``
       incremented.
   * - Descriptor accepted in the cycle a compute start removes an entry
     - Both take effect. ``desc_ready`` follows the resulting occupancy.
   * - ``CONTROL.intake`` cleared while ``desc_valid`` is 1
     - A descriptor can still be transferred at the ``clk`` edge after the core
       applies the write, and ``desc_ready`` is 0 from then on.
   * - Control descriptor while a data window loads, or waits loaded with no
       slot free
     - The data load is dropped and its queue entry stays. The control window
       is then loaded by the load start rule (Tuloma-FFT specification, Queue
       and scheduling), into slot 0 when both slots are FREE. Every accepted
       request of the dropped load whose response has not arrived is counted,
       including one waiting at the port, which stays valid until accepted.
       That many responses are discarded. The dropped window is fetched again
       later from its first word.
   * - Control descriptor while another control window computes
     - A data window loading or loaded in the other slot is dropped, and the
       new control window loads there and computes next.
   * - Control window loaded while a data transform computes
     - The data transform is suspended at its next stage boundary unless its
       last stage has begun, the control transform computes, and the data
       transform then resumes before anything else computes.
   * - ``CONTROL.promote`` at 0
     - No load is dropped and no transform is suspended. Control windows still
       go first in the queue and at compute start.
   * - Last beat in the cycle the timebase equals the deadline
     - Not late.
   * - Ring write to 0x01, 0x02 or 0x07 while the crossing is busy
     - Response data 0, and the write is dropped.
   * - Ring read right after a taken write
     - Not-ready response while the read copy is stale (Tuloma-FFT
       specification, Register crossings).
   * - Ring read after a ring reset or during and after a core reset
     - Not-ready response while the read copy is stale. A read in the two or
       three ``ring_clk`` cycles after the core enters reset can still return
       the last copy as valid.
   * - Ring write that overlaps a ring reset
     - Applied completely or not at all. A packet sampled at the first
       ``ring_clk`` edge that samples ``ring_rst_n`` low is still handled and
       answered. Packets sampled from the second edge that samples the pin
       low to the third edge that samples it high are ignored and get no
       response, and a write among them is not applied.
   * - Ring write that overlaps a core reset
     - Lost if the core applied it before or during the reset. Applied after
       the reset ends if its request is still held then, which includes a write
       taken while the core is in reset.
   * - Ring write to a read-only or unused address
     - Refused with response data 2, whether the crossing is idle or busy, and
       changes nothing.
   * - Ring write right after a refused write
     - Finds the crossing as if the refused write had not been sent. At an
       idle crossing a write to ``CONTROL`` in the next cycle is taken.
   * - Refused write in the cycle in which the crossing becomes idle
     - The crossing stays idle, and a write in the next cycle is taken.
   * - Ring read right after a refused write
     - Answered from the read copy, valid or stale as if the refused write
       had not been sent.
   * - Write to a read-only or unused address with a hop count other than 0
     - Forwarded with the hop count decremented, like any request for another
       node.
   * - Refused write that overlaps a ring or core reset
     - Changes nothing. Like any packet, one sampled at the first ``ring_clk``
       edge that samples ``ring_rst_n`` low is still answered, and one sampled
       from the second edge that samples the pin low to the third edge that
       samples it high gets no response.
   * - Write to ``QUEUE_PEAK`` applied at an edge that also inserts or removes
       a queue entry
     - The peak restarts from the occupancy after that edge, which includes
       the insertion or removal.
   * - Write to ``QUEUE_PEAK`` and an occupancy change within the four ``clk``
       edges that can apply the write
     - The change may or may not be counted in the restarted peak.
   * - Write to ``QUEUE_PEAK`` applied before a core reset
     - The reset restarts the peak again, and it counts from the end of the
       reset.
   * - Copy launched at the edge at which a write to ``QUEUE_PEAK`` is applied
     - The copy holds the peak from before the write. Reads are not ready
       until two later copies have been captured, so this copy is never read.
   * - Ring read right after a taken write to ``QUEUE_PEAK``
     - Not-ready response while the read copy is stale, then the restarted
       peak.
   * - Core reset with a peak held
     - ``QUEUE_PEAK`` returns to 0 with the queue, and counts again from the
       end of the reset.
   * - Ring reset with a peak held
     - ``QUEUE_PEAK`` is kept, because it lives in the core domain. Reads are
       not ready until the copy is fresh, then return the held peak.
   * - Fetch response during a core reset
     - Ignored.
   * - Access in the first cycle after a reset ends
     - As given in Resets at the ports.
