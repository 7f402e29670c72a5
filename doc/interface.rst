Lluta-TRG interface
===================

Lluta-TRG is the math-channel trigger of the acquisition ASIC. This document
gives what you see at the ports of ``lluta_trg`` and ``trg_lane`` and in the
configuration registers, in enough detail to verify the block from it. The
function behind the ports is described in the plan (``doc/plan.rst``).

The derivative top ``lluta_trg_deep`` has the ports and registers of
``lluta_trg``. Its delay lines hold 512 words instead of 256, which widens
the range of ``D`` in ``DELAY_A`` and ``DELAY_B``, and its ``clk_smp`` runs
at 7.5 ns.

Numbers are two's complement where a field is called signed. Bit 0 is the
least significant bit. ``TAPS`` is the interpolator tap count from the
package ``lluta_pkg`` (6 in this implementation, chosen at the first
synthesis), and ``LAG`` is ``TAPS / 2`` rounded down (2 for four and five
taps, 3 for six). The ring's data field is ``8 * TAPS`` bits wide, or 32
bits if that is more, so that one frame carries a whole coefficient entry
(48 bits here).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_smp``
     - in
     - 1
     -
     - 150 MHz sample clock (6.666 ns), 133 MHz (7.5 ns) in
       ``lluta_trg_deep``
   * - ``clk_ring``
     - in
     - 1
     -
     - 20 MHz configuration ring clock, asynchronous to ``clk_smp``
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz tester clock, used in scan shift only
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - reset of the ``clk_smp`` domain, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - reset of the ``clk_ring`` domain, active low
   * - ``smp_data``
     - in
     - 128
     - ``clk_smp``
     - sample word: sample ``i`` of channel A on ``[8i+7:8i]``, of channel B
       on ``[64+8i+7:64+8i]``, signed 8 bit, sample 0 the oldest
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - the sample word is valid
   * - ``math_data``
     - out
     - 128
     - ``clk_smp``
     - math waveform: sample ``i`` on ``[16i+15:16i]``, signed 16 bit
   * - ``math_valid``
     - out
     - 1
     - ``clk_smp``
     - the output word is valid; it then carries eight trigger decisions
   * - ``trig_valid``
     - out
     - 1
     - ``clk_smp``
     - the valid output word holds at least one trigger
   * - ``trig_hit``
     - out
     - 8
     - ``clk_smp``
     - trigger decision of each sample of the word, zero while
       ``math_valid`` is low
   * - ``trig_position``
     - out
     - 9
     - ``clk_smp``
     - first trigger of the word: ``[8:6]`` its sample index, ``[5:0]`` the
       crossing's fraction, zero while ``trig_valid`` is low
   * - ``ring_in_valid``, ``ring_in_command[1:0]``, ``ring_in_node[2:0]``,
       ``ring_in_address[10:0]``, ``ring_in_data[47:0]``,
       ``ring_in_status[1:0]``
     - in
     - 66
     - ``clk_ring``
     - configuration frame into the ring
   * - ``ring_out_valid``, ``ring_out_command[1:0]``, ``ring_out_node[2:0]``,
       ``ring_out_address[10:0]``, ``ring_out_data[47:0]``,
       ``ring_out_status[1:0]``
     - out
     - 66
     - ``clk_ring``
     - the same frame after it has passed every node
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: clock controllers pass ``scan_clk`` or capture pulses
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs; while ``scan_en`` is low, ``scan_in[7]`` selects
       the capture domain
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs

Partition ports
---------------

``trg_lane`` instance ``u_lane<k>`` serves rotated sample positions ``2k``
(even) and ``2k+1`` (odd). Its inputs come from registers in the top and its
outputs are registers, except for the ring and scan ports, which pass from
neighbour to neighbour.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_smp``, ``clk_ring``
     - in
     - 1 each
     - south
     - clocks from the top's clock controllers
   * - ``rst_smp_n``, ``rst_ring_n``
     - in
     - 1 each
     - south
     - synchronized resets from the top, ``rst_smp_n`` synchronized again
       inside and ``rst_ring_n`` registered once more
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``lane_id``
     - in
     - 2
     - south
     - position in the row, tied at the top; ring node ``lane_id + 1``
   * - ``win_valid``
     - in
     - 1
     - south
     - the windows belong to a valid word
   * - ``win_a``, ``win_b``
     - in
     - ``8 * (TAPS + 2)`` each
     - south
     - rotated samples ``2k - TAPS`` to ``2k + 1`` of each channel, sample
       ``2k - TAPS + i`` on ``[8i+7:8i]``
   * - ``cfg_bank_phase``
     - in
     - 32
     - south
     - bank address of each bank, ``[8b+7:8b]`` for bank ``b``, also
       compared at the pin with the bank's last read address (``plan.rst``,
       section Coefficient loading)
   * - ``cfg_bank_carry``
     - in
     - 4
     - south
     - phase carry of each bank
   * - ``cfg_math_mode``
     - in
     - 1
     - south
     - 0 difference, 1 product
   * - ``cfg_upper``, ``cfg_lower``
     - in
     - 16 each
     - south
     - hysteresis thresholds, signed
   * - ``cfg_spare``
     - in
     - 4
     - south
     - spare inputs for a later metal-only change, tied low at the top and
       read by nothing but their port buffers inside
   * - ``lane_valid``
     - out
     - 1
     - south
     - the outputs belong to a valid word
   * - ``lane_math``
     - out
     - 32
     - south
     - math value of the even position on ``[15:0]``, odd on ``[31:16]``
   * - ``lane_hi``, ``lane_lo``
     - out
     - 2 each
     - south
     - above-upper and below-lower flags, bit 0 even, bit 1 odd
   * - ``lane_spare``
     - out
     - 2
     - south
     - spare outputs for a later metal-only change, tied low inside and
       unloaded at the top
   * - ``ring_in_*``
     - in
     - 66
     - west
     - frame from the previous node
   * - ``ring_out_*``
     - out
     - 66
     - east
     - frame to the next node
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chains from the west neighbour
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chains to the east neighbour

The banks of a partition are numbered ``b`` as follows: 0 channel A even
position, 1 channel A odd, 2 channel B even, 3 channel B odd.

Configuration ring
------------------

A frame is one ``clk_ring`` cycle with ``ring_in_valid`` high. Each node
registers the frame, acts on it if the frame's node number is its own, and
passes it on one ``clk_ring`` cycle later. The ring runs from the input pins
through node 0 (the top), then nodes 1 to 4 (``u_lane0`` to ``u_lane3``) and
back to the output pins, so a frame leaves exactly five ``clk_ring`` cycles
after it enters. Frames may follow each other in successive cycles.

.. list-table:: Frame fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a frame is present; other fields are ignored while it is low
   * - ``command``
     - 2
     - 0 read, 1 write, 2 and 3 reserved
   * - ``node``
     - 3
     - 0 top, 1 to 4 partitions, 5 to 7 no node
   * - ``address``
     - 11
     - register or bank entry in the node
   * - ``data``
     - 48
     - write data, or read data on the way out; registers use bits
       ``[31:0]`` and read back 0 above them
   * - ``status``
     - 2
     - sent as 0; set by the addressed node

.. list-table:: Frame status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``NONE``
     - no node took the frame (node 5 to 7, or status sent non-zero is
       passed as it came)
   * - 1
     - ``OK``
     - done: a write is stored, or ``data`` holds the read value
   * - 2
     - ``BUSY``
     - refused: an apply is pending (node 0), a coefficient write is pending
       (partitions), or the ``clk_smp`` side is in reset (``APPLY`` and
       ``COEF`` writes); nothing was changed
   * - 3
     - ``ERROR``
     - refused: reserved command, unknown or read-only address, or a value out
       of range; nothing was changed. ``ERROR`` takes precedence over
       ``BUSY``, at node 0 and at the partitions

A node takes a frame only if ``valid`` is high, ``node`` matches and
``status`` is 0. It then replaces ``status``, and for a read with status
``OK`` it replaces ``data`` with the register's value. Every other field
passes unchanged. A frame that a node does not take leaves it unchanged.
For a refused read, ``data`` passes unchanged.

Top registers (node 0)
----------------------

The configuration registers are on ``clk_ring`` and reset by ``rst_ring_n``
to the values given. The datapath never reads them directly. It uses a
shadow copy on ``clk_smp``, which changes only when an apply completes (see
the plan, section Configuration apply). Every bit, ``MODE[5]`` included,
resets to the value given, reads back as written and reaches the datapath
only through an apply. What a reset of each domain alone does to the copies
of ``width_outside`` is given in the plan, section Resets.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``MODE``
     - ``[0]`` math_mode, ``[1]`` qualifier, ``[3:2]`` slope, ``[4]``
       polarity, ``[5]`` width_outside
     - 0x004
     - math_mode 0 difference, 1 product. qualifier 0 edge, 1 pulse width.
       slope: bit 2 rising edges, bit 3 falling edges. polarity 0 positive
       pulse (opens rising, closes falling), 1 negative. width_outside 0
       hits widths inside ``WIDTH``, 1 widths outside it
   * - 0x001
     - ``DELAY_A``
     - ``[7:0]`` D[7:0], ``[10:8]`` R, ``[11]`` D[8] in ``lluta_trg_deep``
     - 0
     - channel A integer delay ``8 * D + R`` samples. D runs from 0 to 254
       in ``lluta_trg`` and from 0 to 510 in ``lluta_trg_deep``. A write
       with D above the range (255, or 511) is refused with ``ERROR`` and
       leaves the register unchanged. In ``lluta_trg`` bit 11 is unused
   * - 0x002
     - ``DELAY_B``
     - as ``DELAY_A``
     - 0
     - channel B integer delay
   * - 0x003
     - ``DESKEW``
     - ``[7:0]`` channel A, ``[15:8]`` channel B
     - 0
     - probe deskew in 1/256 sample
   * - 0x004
     - ``CORR_A_LO``
     - ``[8s+7:8s]`` sub-ADC ``s``, 0 to 3
     - 0
     - channel A timing correction of sub-ADCs 0 to 3, in 1/256 sample
   * - 0x005
     - ``CORR_A_HI``
     - ``[8s+7:8s]`` sub-ADC ``4 + s``
     - 0
     - channel A, sub-ADCs 4 to 7
   * - 0x006
     - ``CORR_B_LO``
     - as ``CORR_A_LO``
     - 0
     - channel B, sub-ADCs 0 to 3
   * - 0x007
     - ``CORR_B_HI``
     - as ``CORR_A_HI``
     - 0
     - channel B, sub-ADCs 4 to 7
   * - 0x008
     - ``THRESHOLD``
     - ``[15:0]`` upper, ``[31:16]`` lower, signed
     - 0xFF00_0100
     - hysteresis thresholds on the math value (upper 256, lower -256)
   * - 0x009
     - ``WIDTH``
     - ``[15:0]`` minimum, ``[31:16]`` maximum, unsigned
     - 0xFFFF_0000
     - accepted pulse widths in samples, which with width_outside set are
       the widths that do not hit
   * - 0x00E
     - ``STATUS``
     - ``[0]`` apply pending, ``[1]`` sample side in reset, ``[2]`` shadow
       loaded
     - 0
     - read only
   * - 0x00F
     - ``APPLY``
     - none
     -
     - a write starts an apply; a read returns ``STATUS``

Unused register bits read as 0. Writes to unused bits are ignored. Any other
address, and a write to ``STATUS``, gives ``ERROR``.

Partition registers (nodes 1 to 4)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Meaning
   * - 0x000
     - ``STATUS``
     - read only: ``[0]`` coefficient write pending, ``[1]`` sample side in
       reset, ``[3:2]`` ``lane_id``
   * - 0x400 to 0x7FF
     - ``COEF``
     - write only: bank ``address[9:8]``, entry ``address[7:0]``. Tap ``t``
       (0 to ``TAPS - 1``) of the entry is ``data[8t+7:8t]``, signed with 6
       fraction bits

A read of ``COEF`` and any other address give ``ERROR``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Coefficient write against the bank read of the same lane
     - The write wins. The word whose read cycle it takes leaves the
       partition with ``lane_valid`` low, so the top treats it as invalid.
   * - Second coefficient write to a node while one is pending
     - Refused with ``BUSY``. The pending write is not changed.
   * - Two frames to one node in successive ``clk_ring`` cycles
     - Both are taken in order. A read after a write to the same register
       returns the written value. A coefficient write after another is
       refused with ``BUSY`` because the first is still pending.
   * - Configuration write during an apply
     - Refused with ``BUSY`` until the acknowledge has been withdrawn (the
       plan, section Configuration apply, gives the bound). Reads are
       served.
   * - Apply during an apply
     - Refused with ``BUSY``.
   * - Apply while the sample side is in reset
     - Refused with ``BUSY``. Configuration writes are taken, and the implied
       apply at the end of the reset loads them.
   * - Coefficient write while the sample side is in reset
     - Refused with ``BUSY``.
   * - ``rst_smp_n`` asserted with a coefficient write pending
     - The write completes whole after the reset ends: the request and its
       held data survive the reset, and the loader writes the entry once the
       sample side runs again.
   * - ``rst_ring_n`` asserted with a coefficient write pending
     - The held address and data keep their values. If the loader, running
       out of reset, had seen the request, the entry is written whole. If the
       ring reset withdraws the request before that, also while
       ``rst_smp_n`` holds the loader in reset, the write is dropped whole. The
       frame's status was already returned, so read the bank back through
       the output to tell.
   * - ``rst_smp_n`` asserted during an apply
     - The request is kept on the ``clk_ring`` side. The apply completes
       after the reset ends, and the shadow loads the applied values (again,
       if it had loaded them before the reset). The implied apply then loads
       the current registers.
   * - ``rst_ring_n`` asserted during an apply
     - The transfer register has no reset, so the shadow either loads the
       applied values whole, ``width_outside`` included, or not at all.
       When the reset ends, an implied apply loads the default
       configuration.
