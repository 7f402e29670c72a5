Lluta-TRG specification
=======================

Lluta-TRG is the trigger of the oscilloscope acquisition ASIC. It takes two
ADC channels as eight signed 8-bit samples per channel per clock, delays and
aligns them, interpolates every sample to a programmed fractional phase,
forms the math waveform (A minus B, or A times B), compares it against
hysteresis thresholds and qualifies edges and pulse widths. Every clock it
makes eight trigger decisions, reports the first trigger of the word to 1/64
sample and sends the 16-bit math waveform out. It runs at 150 MHz in IHP
SG13G2, with a ``clk_smp`` period of 6.666 ns. Releases 1.0 to 1.3 ran at
133 MHz (7.5 ns).

Release 2.1 adds the derivative top ``lluta_trg_deep``. It has the ports,
registers, pipeline and function of ``lluta_trg``, with delay lines twice as
deep and a slower ``clk_smp``. Where the two tops differ, this document
names both:

.. list-table::
   :header-rows: 1

   * - Top
     - Words per line
     - ``D``
     - ``D`` refused
     - ``DELAY_A``, ``DELAY_B`` bit 11
     - Blanking at most
     - ``clk_smp``
   * - ``lluta_trg``
     - 256
     - 0 to 254
     - 255
     - unused
     - 270 clocks
     - 6.666 ns
   * - ``lluta_trg_deep``
     - 512
     - 0 to 510
     - 511
     - ``D[8]``
     - 526 clocks
     - 7.5 ns

The interpolators have six taps (``TAPS`` in the package ``lluta_pkg``,
which allows 4 to 6). Six taps brought the partition's count nearest its
estimate at the first synthesis (``runs/synthesis_first.rst``).

The design has two levels: the top (``lluta_trg`` or ``lluta_trg_deep``)
and four copies (``u_lane0`` to ``u_lane3``, west to east) of the hardened
partition ``trg_lane``. Ports and registers are listed in
``doc/interface.rst``. The floorplan, clock tree and power grid are derived
in ``doc/floorplan.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``smp_input``
     - registers the sample bus at the west edge
   * - top
     - ``valid_history``
     - write pointer and history of ``smp_valid``, one entry per word of
       the delay line, read at both channels' delays
   * - top
     - ``delay_line`` (2)
     - one per channel: two two-port SRAMs holding the last 256 words (512
       in ``lluta_trg_deep``)
   * - top
     - ``sample_rotator`` (2)
     - selects eight consecutive samples from the word read and the one
       before it
   * - top
     - ``window_fanout``
     - keeps the previous rotated word, forms each partition's windows, bank
       addresses and settings, and the word's valid bit
   * - top
     - ``hysteresis``
     - hysteresis state over the eight samples, edges
   * - top
     - ``edge_qualifier``
     - edge selection, pulse widths, first hit
   * - top
     - ``trigger_locator``
     - fraction of the first hit by a six-bit division
   * - top
     - ``math_output``
     - output registers at the east edge
   * - top
     - ``ring_node``, ``config_registers``, ``config_shadow``
     - ring node 0, configuration registers on ``clk_ring``, shadow on
       ``clk_smp`` and the apply transfer
   * - top
     - ``clock_reset``
     - clock controllers at the roots of ``clk_smp`` and ``clk_ring``, reset
       synchronizers
   * - partition
     - ``lane_input``
     - registers windows and settings at the south pins
   * - partition
     - ``coef_bank`` (4)
     - one single-port SRAM each, read every clock out of reset
   * - partition
     - ``coef_loader``
     - writes a held coefficient entry into a bank on ``clk_smp``
   * - partition
     - ``interpolator`` (4)
     - ``TAPS``-tap fractional delay, one per channel and position
   * - partition
     - ``math_unit`` (2)
     - difference or product of the two channels, scaled to 16 bits
   * - partition
     - ``threshold_compare`` (2)
     - above-upper and below-lower flags
   * - partition
     - ``ring_node``, ``coef_request``
     - ring nodes 1 to 4, held coefficient write and its transfer

SRAMs, clock gates, clock multiplexers and synchronizers are used only
through the wrappers ``delay_ram`` (a 256x32 two-port macro, or 512x32 in
``lluta_trg_deep``), ``sram_1p_256x48`` (or
``sram_1p_256x32`` with four taps), ``clock_gate``, ``clock_mux`` and ``synchronizer``. Each SRAM wrapper ties
the macro's BIST inputs off, its bit mask to all ones and ``A_DLY``
(and ``B_DLY``) high, as the macro's datasheet requires.

Samples and streams
-------------------

Word ``n`` is the sample word captured on the ``n``-th ``clk_smp`` edge
with ``smp_valid`` sampled alongside. Sample ``i`` of word ``n`` is stream
sample ``8n + i`` of its channel, and sample ``i`` always comes from
sub-ADC ``i``.

The output is a stream too. Output word ``n`` holds math samples ``8n`` to
``8n + 7``. Output sample ``8n + j`` stands for input sample

    ``8 (n - D_c) + j - R_c - LAG``

of each channel ``c``, where ``D_c`` and ``R_c`` are the channel's delay
settings and ``LAG = TAPS / 2`` rounded down. The interpolator's newest
sample is ``LAG`` samples later than that (section Windows and
interpolation), and the fractional phase delays the result further by up to
one sample plus 255/256.

Output word ``n`` is on ``math_*`` and ``trig_*`` from 19 clocks after word
``n`` was presented at the input until the next word replaces it. In other
words, a word presented in cycle ``t`` with ``D = 0`` leaves in cycle
``t + 19``, and ``D`` adds ``D`` cycles.

Pipeline
--------

Stage ``s`` is the register loaded on the ``s``-th edge after a word is
presented. Latency is fixed in clock periods whatever ``smp_valid`` does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``smp_input``
     - register ``smp_data`` and ``smp_valid``
   * - 2
     - ``delay_line``, ``valid_history``
     - write the word and its valid bit at the write pointer
   * - 3 + D
     - ``delay_line``
     - read the word written ``D + 1`` clocks before
   * - 4 + D
     - ``delay_line``
     - register the read data beside the macros
   * - 5 + D
     - ``sample_rotator``
     - select eight samples
   * - 6 + D
     - ``window_fanout``
     - windows, bank addresses, carries, settings and valid bit
   * - 7 + D
     - ``lane_input``
     - register at the partition's south pins
   * - 8 + D
     - ``coef_bank``
     - bank read (the macro's own register)
   * - 9 + D
     - ``coef_bank``
     - register the read data beside the macro
   * - 10 + D
     - ``interpolator``
     - products
   * - 11 + D
     - ``interpolator``
     - sum, rounding and saturation
   * - 12 + D
     - ``math_unit``
     - difference or product
   * - 13 + D
     - ``threshold_compare``
     - scaling, saturation and flags, registered at the south pins
   * - 14 + D
     - ``hysteresis``
     - state and edges
   * - 15 + D
     - ``edge_qualifier``
     - edge selection, pulse widths, first hit
   * - 16 + D to 18 + D
     - ``trigger_locator``
     - six-bit division, two bits a clock
   * - 19 + D
     - ``math_output``
     - ``math_*`` and ``trig_*`` registered at the east edge

Delay line and rotator
----------------------

Both channels write every clock at the same write pointer, which advances
by one every clock and wraps at the depth of the line (9-bit pointers in
``lluta_trg_deep``). Channel ``c`` reads the word written ``D_c + 1``
clocks before, so no ``D_c`` in the top's range reads the address being
written, and the configuration registers refuse the next value up. Samples
0 to 3 of a word are in one macro and samples 4 to 7 in the other. The valid history holds
``smp_valid`` of each written word, as many entries as the line has words,
and is read at both channels' delays.

The rotator forms the rotated stream ``x_c`` of channel ``c`` from the
delayed stream ``d_c`` (sample ``8m + i`` of ``d_c`` is sample ``i`` of
the word read in clock ``m``):

    ``x_c[8m + j] = d_c[8m + j - R_c]``

so rotated position ``j`` of a word takes sample ``j - R_c`` of the word
read, or sample ``j - R_c + 8`` of the word before when ``j < R_c``. Rotated
position ``j`` then holds a sample of sub-ADC ``(j - R_c) mod 8``. The
integer delay of the channel is ``8 D_c + R_c`` samples.

Windows and interpolation
-------------------------

The taps are causal. Rotated position ``p`` (0 to 7) uses rotated samples
``p - TAPS`` to ``p``. ``window_fanout`` keeps the previous rotated word, so
every window comes from the current and the previous rotated words. Partition
``k`` gets samples ``2k - TAPS`` to ``2k + 1`` of each channel
(``TAPS + 2`` samples).

Each position ``p`` of channel ``c`` has its own coefficient bank, addressed
by the phase ``φ`` with carry ``κ``:

    ``φ + 256 κ = deskew_c + corr_c[(p - R_c - LAG) mod 8]``

``corr_c[s]`` is the timing correction of sub-ADC ``s``, and ``deskew_c``
the probe deskew, both unsigned in 1/256 sample. The sub-ADC index counts
the interpolator's lag, because the output at position ``p`` stands for the
sample ``LAG`` positions before it (section Samples and streams).
``window_fanout`` computes the four addresses and carries of each partition
from the shadow configuration, and the carry passes the same register stages
in the partition as the bank read.

A bank entry holds ``TAPS`` signed coefficients ``a_t`` with six fraction
bits (64 stands for 1.0), ``a_t`` in bits ``[8t+7:8t]``. The interpolated
value is

    ``S = Σ_{t=0}^{TAPS-1} a_t · x[p - t - κ]``

    ``y = sat10((S + 16) >> 5)``

where ``>>`` is an arithmetic shift and ``sat10`` limits to -512 to 511.
``y`` is in units of half an input step. With ``a_LAG = 64`` and the other
taps 0, ``y = 2 x[p - LAG - κ]``, which is the stated lag. The
coefficients, and so the interpolation filter, are the user's.

Math unit and thresholds
------------------------

From the two channels' values ``y_A`` and ``y_B`` of one position:

.. list-table::
   :header-rows: 1

   * - ``math_mode``
     - Math value ``m``
   * - 0, difference
     - ``sat16((y_A - y_B) · 64)``
   * - 1, product
     - ``sat16((y_A · y_B + 4) >> 3)``

``sat16`` limits to -32768 to 32767. The flags are ``hi = m > upper`` and
``lo = m < lower``, signed.

Hysteresis and edges
--------------------

The hysteresis state ``h`` is 1 (high) or 0 (low). It is updated sample by
sample in order. ``hi`` sets it, otherwise ``lo`` clears it, otherwise it
holds. With crossed thresholds (lower above upper) a sample can raise both
flags, and ``hi`` then wins. A rising edge is at sample ``i`` where ``h``
goes from 0 to 1, a falling edge where it goes from 1 to 0. ``h`` before
sample 0 is the state after the last sample of the previous valid word.

Only valid words (section Output validity) take part. An invalid word
changes nothing. In the first valid word after one or more invalid words,
the state is updated from sample 0 on, but no edge is reported at sample 0
(it neither hits nor opens or closes a pulse), because its previous sample
is missing. After ``rst_smp_n``, ``h`` is 0 and the next valid word counts
as the first after an invalid one.

Trigger decisions
-----------------

``qualifier = 0`` (edge): ``trig_hit[i]`` is 1 for a rising edge at ``i``
if ``slope[0]`` (``MODE[2]``) is set, and for a falling edge if ``slope[1]``
(``MODE[3]``) is set.

``qualifier = 1`` (pulse width): with ``polarity = 0`` a pulse opens on a
rising edge and closes on the next falling edge; with ``polarity = 1`` the
other way round. Its width ``w`` is the number of samples from the opening
edge's sample to the closing edge's sample (the closing edge's sample index
less the opening edge's, so a pulse that opens at sample 3 and closes at
sample 5 has ``w = 2``), counted across words, in a 16-bit counter that
saturates at 65535. ``trig_hit[i]`` is 1 where a pulse closes at ``i`` with
``min ≤ w ≤ max``. A closing edge with no open pulse does nothing. An
invalid word abandons an open pulse, so a pulse is only measured across
consecutive valid words. Several pulses can open and close within one word.

``width_outside`` (``MODE[5]``) inverts the width test. With it set and
``qualifier = 1``, ``trig_hit[i]`` is 1 where a pulse closes at ``i`` with
``w < min`` or ``w > max``, so glitches and pulses that are too long
trigger. Every other pulse rule stays as above. The width of a pulse carried
across words is clamped at 65535 like the counter, so with ``max = 65535``
no pulse is too long. With ``min > max`` every closing pulse hits when
``width_outside`` is set and none when it is clear. With ``qualifier = 0``
the bit has no effect.

The first hit is the lowest ``i`` with ``trig_hit[i]``.

Trigger position
----------------

For the first hit at ``i``, let ``m_i`` be its math value and ``m_prev``
the one before (``m_{i-1}``, or for ``i = 0`` the last sample of the
previous word, which is then valid by the rule above). The threshold
``τ`` is ``upper`` for a rising edge and ``lower`` for a falling edge.

    rising: ``num = τ - m_prev``, ``den = m_i - m_prev``

    falling: ``num = m_prev - τ``, ``den = m_prev - m_i``

    ``frac = 0`` if ``num ≤ 0`` or ``den ≤ 0``, ``63`` if
    ``num ≥ den``, else ``floor(64 · num / den)``

``trig_position = 64 i + frac``: the crossing lies ``frac / 64`` of the way
from sample ``i - 1`` to sample ``i``. The thresholds used are those with
which the word's flags were made.

Outputs
-------

``math_valid`` is the word's validity. ``math_data`` carries the word's math
values whether or not it is valid, except for a word whose bank read a
coefficient write took, that reached the bank read while the ``clk_smp``
side was in reset (section Coefficient loading), that draws on a sample word
presented before the ``clk_smp`` side left reset, or that a shadow load
blanked (section Output validity). The ``math_data`` of these words is not
defined. ``trig_hit`` is the word's decisions while ``math_valid`` is high
and 0 otherwise. ``trig_valid`` is ``math_valid`` and any ``trig_hit``.
``trig_position`` is as above while ``trig_valid`` is high and 0 otherwise.

The bench reports two figures from its sustained workload. ``FIGURE
decisions_per_clock`` is eight times the fraction of cycles with
``math_valid`` high over a steady window. ``FIGURE trigger_latency_cycles``
is the largest, over every trigger, of the cycles from the input word that
holds the triggering sample (section Samples and streams, first hit) to the
cycle in which ``trig_valid`` is high, less the programmed delay
``(8 D_A + R_A) / 8``, with the triggering sample taken in channel A. From
the formula above it is ``19 - floor((j - R - LAG) / 8) - R / 8``. With six
taps (``LAG = 3``) that is at most 20.25, at ``R = 6`` and ``j = 0``
(``20 + 1/8`` with four or five taps), against the specification's limit of
21 clocks. The figure does not depend on ``D``, and it holds in
``lluta_trg_deep`` for every ``D`` up to 510. No spare register stage is
left: a stage added anywhere must replace one.

Output validity
---------------

An output word is valid when all of these hold:

* every input word that its samples draw on was valid: for each channel,
  words ``n - D_c`` and ``n - D_c - 1``, and ``n - D_c - 2`` when
  ``R_c > 0`` (the rotation takes the word before, and the windows the
  rotated word before);
* no coefficient write took the bank read of the word in any partition;
* the shadow holds a loaded configuration and the blanking after the last
  load has ended;
* the ``clk_smp`` side is not in reset.

Each shadow load starts the blanking again with the delays that it loads:
every word that is past the hysteresis stage at the load, or reaches it
within ``16 + max(D_A, D_B)`` cycles after it, is invalid, so a later load
ends an earlier load's longer blanking. A word that reaches the hysteresis
stage after the blanking was read from the delay line after the load, with
the loaded delays, and its windows and thresholds were registered after it.
So no valid word is ever computed with settings from both sides of a load,
or from sample words presented before the load whose settings it uses. The
hysteresis state carried across invalid words (section Hysteresis and edges)
is not part of this rule. The blanking counter of ``lluta_trg_deep`` has 10
bits, because a 9-bit counter would wrap for ``D`` above 495.

Configuration apply
-------------------

The configuration registers of node 0 are written by the ring on
``clk_ring``, each behind a clock gate that opens for its write. The
datapath uses one shadow copy on ``clk_smp``. A write to ``APPLY`` copies
the registers into a transfer register (clock-gated, no reset) and raises a
request. The request crosses through a two-stage synchronizer. On its
arrival the shadow loads the transfer register on one ``clk_smp`` edge, sets
its loaded flag and starts the blanking, and returns an acknowledge, which
crosses back the same way. The transfer is a four-phase handshake. From the
``APPLY`` write until the acknowledge has been withdrawn, the node refuses
configuration writes and further applies with ``BUSY`` (``STATUS[0]`` is
set). At the rated clocks ``STATUS[0]`` reads 0 from the seventh
``clk_ring`` cycle after node 0 took the ``APPLY`` frame (from the sixth
after a partition took a ``COEF`` write), unless ``rst_smp_n`` is asserted
meanwhile. Every crossing has a ``set_max_delay`` of one ``clk_smp`` period
(6.666 ns, or 7.5 ns in ``lluta_trg_deep``).

``width_outside`` is held three times like every setting, but its ring and
shadow copies are single flip-flops on the free clock with a load enable,
and the shadow copy has a reset:

.. list-table::
   :header-rows: 1

   * - Copy
     - Clock
     - Loaded
     - Reset
   * - ``MODE[5]``
     - ``clk_ring``, free
     - on a write of ``MODE``
     - 0 with ``rst_ring_n``
   * - transfer copy
     - ``clk_ring``, the transfer register's gate
     - with the transfer register
     - none
   * - shadow copy
     - ``clk_smp``, free
     - with the shadow
     - 0 with ``rst_smp_n``

An apply is implied when ``rst_ring_n`` ends (the defaults are loaded), and
when the ``clk_smp`` side leaves reset (the current registers are loaded).
An implied apply waits until no apply is pending and the ``clk_smp`` side is
out of reset. It starts on the third ``clk_ring`` edge after the later reset
pin rises, or when the pending apply ends. It is then pending and refuses
writes like an ``APPLY`` write, and a configuration write taken on its first
edge is part of what it loads. A ``STATUS`` read taken on that first edge
still reads ``[0]`` as 0. When it starts on the third edge, the shadow
loads within five ``clk_ring`` cycles of the pin's rise at the rated clocks.

Coefficient loading
-------------------

A write to ``COEF`` of a partition is held, with its bank and entry, in a
clock-gated register on ``clk_ring`` without reset, and a four-phase
request crosses to ``coef_loader`` on ``clk_smp``. The loader writes the
entry on the next clock, in place of that bank's read, and acknowledges.
The word whose read it took leaves with ``lane_valid`` low. Until the
acknowledge has been withdrawn, the node refuses further coefficient writes
with ``BUSY`` (``STATUS[0]`` is set). The bank's enables, write enable and
address select come from registers whose reset acts synchronously to
``clk_smp``, so that a reset never changes a macro input inside its setup and
hold window.

A bank's macro reads only when its contents or its address have changed
since its last read, and every read lands on the same ``clk_smp`` edge as
the read of the same word did in release 1.0, where the macro was enabled on
every edge out of reset. ``math_data`` is defined for most invalid words too
(section Outputs), so every word whose ``math_data`` is defined uses the
bank's entry at its own address as the bank holds it on the word's read edge
(``L + 1`` below), whether or not the macro was enabled on that edge.

Edges are counted as follows. The word that ``lane_input`` takes on edge
``L`` is read by the banks on edge ``L + 1``; the register beside each macro
takes the read data on edge ``L + 2``, and the interpolators use it from
then on. The enable register of a bank is set on edge ``E`` for an access on
``E + 1`` in these cases, and in no other:

* after the partition's ``clk_smp`` side leaves reset, on every edge up to
  and including the edge whose read serves the first word with ``win_valid``
  high, which primes the bank (so the bank also reads on the edge after
  it). The first edge after the reset ends sets it, as in release 1.0. So a
  power-up or a reset never leaves an unknown last address or unknown
  coefficients behind. The primed flag takes only a known validity: in a
  four-state run ``win_valid`` is unknown until the shadow's first load;
* when the phase at the partition pins (``cfg_bank_phase``, the value that
  ``lane_input`` takes on edge ``E``) differs from the address of the last
  read, counting a read on edge ``E`` itself. The phase changes only at a
  shadow load, so the word that brings a new phase is read on ``E + 1``
  from its new entry, as before. This compare is an input path of the
  partition, timed against its input budget;
* when the loader requests a write on ``E`` (the write itself, on
  ``E + 1``, in place of that word's read);
* on the edge of each write: the write on ``W`` loads the enable register
  from ``writing``, so that the next word reads on ``W + 1``, whatever entry
  was written. That word is the one after the word whose read the write
  took, and it reads the new contents.

A bank keeps the address of its last read in a register. The macro's
enable, write enable and address select come from registers whose reset
acts synchronously to ``clk_smp``; the compare feeds the enable register
and never a macro pin. The read enable ``A_REN`` is tied high, so a write
returns the written word on the macro's output as a read does. The
register beside the macro loads in the cycle after each enabled edge,
through a ``clock_gate`` whose test enable is ``scan_en``, and holds its
value otherwise; so it carries the same value in every cycle as release
1.0's register, which loaded on every edge.

While the partition's ``clk_smp`` side is in reset no word is valid. The
enable, write enable and primed flag are low from the first ``clk_smp``
edge after the partition's reset asserts until the first edge after it
ends. A word that reaches the bank read during the reset takes the macro's
last output, so its math values are not defined.

The typical Liberty of the 256x48 macro
(``RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib``) gives 37.8 pJ for a
clock edge with ``A_MEN`` high against 0.3 pJ with it low. Four reads per
clock at 150 MHz are 22.7 mW in each partition. Reads on change leave about
0.7 mW of idle edges for the sixteen banks.

Resets
------

``rst_smp_n`` and ``rst_ring_n`` are asserted asynchronously and released
through two-stage synchronizers in ``clock_reset``, on the clock they belong
to. The synchronized resets go to the partitions. Each partition registers
``rst_ring_n`` once more, asserted at once, and passes ``rst_smp_n`` through
a two-stage synchronizer of its own, which also asserts at once. While
``scan_en`` is high in test, the synchronized resets are held inactive. SRAM
contents survive both resets.

A reset of ``clk_smp`` alone clears the valid bits of the pipeline, the
valid history, the shadow's loaded flag, the shadow copy of
``width_outside``, the hysteresis state and the pulse counter, and drops
``math_valid`` and ``trig_valid``. The other shadow fields hold, and no
decision is made with the cleared bit, because the loaded flag stays clear
until the implied apply reloads it. The ring, the configuration registers
and held coefficient writes are kept. Every node has an "in reset" flag that
``rst_smp_n`` sets at once and two ``clk_ring`` registers release. While it
is set, the node refuses coefficient writes and applies with ``BUSY``, and
``STATUS[1]`` reads 1. ``STATUS[1]`` reads 0 again within four ``clk_ring``
cycles after ``rst_smp_n`` rises (at node 0 from the third edge, at a
partition at most one cycle later, because its flag is fed from the top's
synchronized reset). ``STATUS[2]`` of node 0 follows the shadow's loaded
flag through two ``clk_ring`` registers, so it reads 1 once an apply's
``STATUS[0]`` has fallen. When the reset ends the implied apply loads the
shadow, and the outputs become valid again once the blanking has ended and
the history holds valid words at the delays.

Assertion needs no clock edge. Once ``rst_smp_n`` falls, ``math_valid``,
``trig_valid``, ``trig_hit`` and ``trig_position`` are 0 before the next
``clk_smp`` edge and stay 0 while ``clk_smp`` is stopped. Every node's
in-reset flag is set at the same moment, so a ``STATUS`` read through the
ring returns ``STATUS[1]`` as 1 with ``clk_smp`` stopped. Inside each
partition the reset clears ``lane_valid`` at once as well, and the banks'
enables at the next edge. You can't see either at the top's ports, because
the top's own synchronizer has already cleared ``math_valid`` and every
valid bit behind it, and the partitions' outputs enter the top only at
``clk_smp`` edges, while the top's valid bits are held in reset. The timing
of the partition's own reset assertion therefore shows only at
``lane_valid`` and at the macros' pins inside the partition.

A reset of ``clk_ring`` alone stops the ring (``ring_out_valid`` is low and
frames that enter are lost), returns the configuration registers to their
defaults (``MODE[5]`` to 0) and leaves the ``clk_smp`` side running with its
shadow. The transfer register, ``width_outside`` included, keeps its value,
so a ring reset between an apply's transfer and the shadow's load still lets
the shadow load the applied settings whole. When the reset ends, the implied
apply loads the defaults.

No port takes a transfer while the logic behind it is in reset: sample words
presented during ``rst_smp_n`` are recorded as invalid, and frames presented
during ``rst_ring_n`` are dropped. For the logic behind a port, a reset ends
when its synchronizer releases it, two edges of the port's clock after the
pin rises. A sample word or a frame presented in the first cycle after that
(the third edge after the pin rises) is taken, and one presented earlier is
treated as presented during the reset.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_smp``
     - 6.666 ns (150 MHz), 7.5 ns (133 MHz) in ``lluta_trg_deep``
     - chip clock generator, southwest corner
     - datapath, SRAMs, coefficient loader, shadow
   * - ``clk_ring``
     - 50 ns
     - system controller, south edge
     - ring nodes and configuration registers
   * - ``scan_clk``
     - 40 ns
     - tester, southwest corner
     - every register in shift

The period of ``clk_smp`` is rounded down to 6.666 ns in every constraint of
``lluta_trg``, so that no check is easier than 150 MHz. The constraints of
``lluta_trg_deep`` use 7.5 ns.

Each functional clock passes a clock controller at its root in
``clock_reset``, made of a clock gate and a clock multiplexer. With
``scan_mode`` low the gate is open and the multiplexer passes the functional
clock. With ``scan_mode`` high (a static pin) the multiplexer passes
``scan_clk`` while ``scan_en`` is high. The tester holds ``scan_clk`` low
and the gate is closed whenever ``scan_en`` changes, so the switch makes no
glitch. After ``scan_en`` has been low for eight cycles of the functional
clock (longer than the ``scan_en`` tree's delay), the controller of the
domain that ``scan_in[7]`` selects (0 ``clk_smp``, 1 ``clk_ring``) opens its
gate for exactly two functional pulses, launch and capture, and closes it
until ``scan_en`` has been high again. The other domain gets no pulse. The
controllers' own registers run on the free functional clock and are not on a
scan chain.

The sign-off modes are ``func`` (``scan_mode`` and ``scan_en`` at 0) and
``shift`` (both at 1). Capture has the paths and periods of ``func``.

Full scan uses ``sg13g2_sdfrbpq_1`` with eight chains at each level.
Chains 0 to 6 hold ``clk_smp`` registers and chain 7 holds ``clk_ring``
registers. Top chain ``k`` passes the top's own segment and then segment
``k`` of ``u_lane0`` to ``u_lane3``. In the RTL the scan outputs are tied
low and ``scan_in`` passes to ``u_lane0``. The chains are stitched in the
flow. Clock gates use ``sg13g2_slgcp_1`` with the test enable on
``scan_en``.
