.. ============================================================================
.. interface.rst    PERCALE-CFR ports, ring and registers
.. ============================================================================

==========================
PERCALE-CFR interface
==========================

1. Ports
========

Every port is registered at the block boundary. Port budgets count from the
mean clock arrival at the port registers. The ports are listed below by
interface, with the edge on which they stand.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - south
     -
     -
     - datapath clock, 12.0 ns
   * - ``rst_n``
     - in
     - south
     - async
     -
     - ``clk`` domain reset, active low
   * - ``car_valid``
     - in
     - west
     - ``clk``
     - input 5.4 ns
     - carrier beat
   * - ``car_index[1:0]``
     - in
     - west
     - ``clk``
     - input 5.4 ns
     - carrier of the beat
   * - ``car_data[31:0]``
     - in
     - west
     - ``clk``
     - input 5.4 ns
     - I in [31:16], Q in [15:0], two's complement
   * - ``dac_valid``
     - out
     - east
     - ``clk``
     - output 6.0 ns
     - one cycle in 4 once the stream runs
   * - ``dac_data[31:0]``
     - out
     - east
     - ``clk``
     - output 6.0 ns
     - composite I in [31:16], Q in [15:0]
   * - ``ring_clk``
     - in
     - north
     -
     -
     - register ring clock, 40 ns
   * - ``ring_rst_n``
     - in
     - north
     - async
     -
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_cmd[2:0]``, ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - in
     - north
     - ``ring_clk``
     - input 16 ns
     - ring message in
   * - ``ring_out_valid``, ``ring_out_cmd[2:0]``, ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - out
     - north
     - ``ring_clk``
     - output 16 ns
     - ring message out
   * - ``scan_en``, ``test_mode``
     - in
     - south
     -
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - south
     - chain's clock
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

``dac_data`` holds its value between strobes. No ``dac_valid`` is given
before the frame is anchored (plan, section 2.1). The first 268 samples after
the anchor are the stage fill and carry no input (plan, section 4.5).

While ``MUTE`` (``CONTROL[6]``) is 1, every ``dac_valid`` strobe carries
``dac_data`` = 0, and ``dac_data`` holds that 0 until the next strobe. The datapath
runs on behind the mute, so ``dac_valid`` keeps its cadence and the latency
is unchanged. When ``MUTE`` is cleared, the output resumes with exactly the
composite that an unmuted block sends at that strobe (section 3.3).

The ports during and after each reset are given below.

.. list-table:: Ports during and after a reset
   :header-rows: 1

   * - Reset
     - During
     - After release
   * - ``rst_n``
     - ``dac_valid`` and ``dac_data`` are 0, ``car_*`` beats are ignored
     - the first beat taken is the one on ``car_*`` in the cycle after the
       second ``clk`` edge after release, the frame anchors on the next
       carrier 0 beat, and the output starts again with the 268 fill samples
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0
     - the first message taken is the one on ``ring_in`` in the cycle that
       ends at the second ``ring_clk`` edge after release (section 2.4)

2. Ring
=======

2.1 Messages
------------

A ring message is one word per ``ring_clk`` cycle with the fields below. A
slot with ``valid`` = 0 is empty.

.. list-table:: Message fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - the slot carries a message
   * - ``cmd``
     - 3
     - bit 0 write, bit 1 response, bit 2 error (responses only)
   * - ``addr``
     - 16
     - word address; [15:12] selects the block, [11:0] the word
   * - ``data``
     - 32
     - write data, or read data in a read response

The commands are listed below.

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd``
     - Message
   * - 000
     - read request
   * - 001
     - write request
   * - 010
     - read response, ``data`` holds the word
   * - 011
     - write response, ``data`` is 0
   * - 110
     - read refused, ``data`` is 0
   * - 111
     - write refused, ``data`` is 0

A response carries the address of its request. The block answers at block
number 5 (``addr[15:12]`` = 0x5, parameter ``RING_BLOCK``).

2.2 Rules of the ring
---------------------

The ring master keeps at most one request outstanding to this block and waits
for its response before it sends the next one. Requests are then executed in
the order they were sent. Every command is idempotent, so the master can
repeat a refused request without harm.

2.3 Passing and answering
-------------------------

Each message is registered at the input and again at the output, so it takes
two ``ring_clk`` cycles through the block. The output slot is chosen as
follows, in this order:

1. A request for this block is taken off the ring. It is refused in the same
   slot if a request is outstanding, or if the ring side sees the ``clk``
   domain in reset (section 2.4). Otherwise it is accepted, and the slot
   leaves empty. A request accepted while the ``clk`` domain is in reset is
   answered as refused.
2. Any other message is passed on unchanged.
3. An empty slot carries the waiting response, if there is one.

A request is outstanding from its acceptance until its response has left.
The response can first be on ``ring_out`` 9 to 11 ``ring_clk`` cycles after
the request was on ``ring_in``, as the phase between the clocks and the
address give, and takes the first empty slot from then on. A message
with the error bit set and the response bit clear is not a request, and is
passed on.

2.4 Resets and the ring
-----------------------

Each domain learns of the other's reset two or three of its own cycles after
the reset asserts.

.. list-table:: Reset alone, seen on the ring
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted, no request outstanding
     - every request for the block is refused until ``rst_n`` is released
       and seen released
   * - ``rst_n`` asserted with a request outstanding
     - the request is refused. It may or may not have been executed, and it
       is never executed after the reset. A response that leaves before the
       ring side sees the reset is the request's own, from its execution
       before the reset
   * - request sent in the first cycles after ``rst_n`` is released
     - refused until the ring side has seen the release, then accepted
   * - ``ring_rst_n`` asserted (ring master and every block)
     - ring registers and waiting responses are cleared. A request that the
       ``clk`` side has started is finished there, and a request that it has
       not started is never executed
   * - request sent in the first cycle after ``ring_rst_n`` is released
     - accepted, because at the minimum reset length the ``clk`` side has
       finished any request that it held

3. Registers
============

3.1 Register map
----------------

Addresses are word addresses within the block. Registers hold the value
written, none clears on read, and reserved bits read 0. The reset values
below are set by ``rst_n``, and ``ring_rst_n`` changes no register.
Reserved bits of ``CONTROL`` are [31:7].

``MUTE`` is release 1.4's, built in metal alone on release 1.3's layout
(plan, section 13). In release 1.3, ``CONTROL[6]`` is reserved: it reads 0
and a write to it has no effect.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x50434652
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [3:0] carrier enable, [5:4] stage 1 and 2 enable, [6] ``MUTE``
   * - 0x002
     - ``STATUS``
     - R
     - 0
     - [0] frame anchored, [5:4] active table of stage 1 and 2 (1 = B),
       [9:8] shadow table of stage 1 and 2 busy
   * - 0x003
     - ``FRAMING_ERRORS``
     - RW
     - 0
     - [15:0] beats in the wrong frame cycle, saturating
   * - 0x004 to 0x007
     - ``NCO_FREQ0`` to ``NCO_FREQ3``
     - RW
     - 0
     - [31:0] frequency word of carrier 0 to 3
   * - 0x010, 0x018
     - ``S1_THRESHOLD``, ``S2_THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0] threshold T
   * - 0x011, 0x019
     - ``S1_TABLE``, ``S2_TABLE``
     - RW
     - 0
     - write [0] table to make active (1 = B); read [0] active table,
       [8] shadow busy
   * - 0x012, 0x01A
     - ``S1_PEAKS``, ``S2_PEAKS``
     - RW
     - 0
     - [15:0] peaks assigned, saturating
   * - 0x013, 0x01B
     - ``S1_DROPS``, ``S2_DROPS``
     - RW
     - 0
     - [15:0] peaks dropped, saturating
   * - 0x200 to 0x3FF
     - sine table
     - RW
     - kept
     - word i at 0x200 + i
   * - 0x400 to 0x4FF, 0x500 to 0x5FF
     - stage 1 pulse tables A and B
     - RW
     - kept
     - word k at base + k
   * - 0x600 to 0x6FF, 0x700 to 0x7FF
     - stage 2 pulse tables A and B
     - RW
     - kept
     - word k at base + k

3.2 Refused requests
--------------------

A request that the ring side accepts can still be refused by the ``clk``
side, with the outcome below. A refused write changes nothing.

.. list-table:: Refusals
   :header-rows: 1

   * - Request
     - Reason
   * - any address not in the map
     - unmapped
   * - write to ``ID`` or ``STATUS``
     - read only
   * - write to the sine table while any carrier is enabled
     - the NCOs read the table in every cycle
   * - write to a stage's active pulse table
     - the generators read it
   * - write to a stage's shadow table while it is busy
     - a pulse started before the swap still reads it

3.3 Requests that meet
----------------------

Requests are executed one at a time, in the order sent. Where a ring request
meets the datapath on one register or memory, the outcome is as follows.

.. list-table:: Outcomes
   :header-rows: 1

   * - Meeting
     - Outcome
   * - counter write and increment in the same cycle
     - the written value is stored and that increment is lost
   * - table swap and peak decision in the same cycle
     - the peak starts from the table that was active before the swap
   * - table write and table swap
     - in the order sent, so a write after the swap is checked against the
       new active table
   * - threshold write and an excess in flight
     - each sample uses the threshold of the cycle in which it entered the
       stage, for both its compare and its excess. Which sample first uses a
       new value depends on when the write executes, and is not specified
   * - ring write to the sine table and an NCO read
     - cannot meet, because the write is refused while any carrier is enabled
   * - frequency, enable or threshold write and the stream
     - takes effect from one sample boundary, not specified to the sample
   * - ``MUTE`` write and the stream
     - the first strobe that carries 0, or the first that carries the
       composite again, follows the write's execution and is not specified
       to the strobe. It comes at the latest with the first strobe after
       the write's response. Only a write to ``CONTROL`` and ``rst_n``
       change ``MUTE``, and the datapath's state is the same as in an
       unmuted block
   * - ring read of a pulse table and a generator read of the same word
     - both return the stored word
