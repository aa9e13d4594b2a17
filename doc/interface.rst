Interface specification
=======================

The block predicts the beam charge of each 256-cycle interval from the injector's pattern words, convolves it with a 256-tap complex kernel for each of six cavities, and sends each cavity a drive correction once per interval. A shared fitter adapts one kernel per interval from the field controller's residuals. A 256-bit probe bus passes through in two cycles. Everything here is what is seen at the ports, so a testbench can be written from this page alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 137.5 MHz (7.2727 ns). Every port except the ``tl_`` ports is timed by it.
   * - ``clk_tl``
     - in
     - Timing-link clock, 62.5 MHz (16 ns), asynchronous to ``clk_core``. Times every ``tl_`` port.
   * - ``rst_core_n``
     - in
     - Core reset, active low.
   * - ``rst_tl_n``
     - in
     - Link reset, active low.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan controls. Both are held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. ``scan_in`` is ignored and ``scan_out`` is low while ``test_mode`` is low.

Both clocks must run while either reset is asserted. Each reset must stay asserted for at least 128 ns (eight ``clk_tl`` cycles), alone or together with the other. That covers the core reset's three-flop synchronizer, the crossing of each reset into the other clock domain and the release of both FIFO sides.

In the timing statements below, edges are rising edges of ``clk_core``. Edge R is the first edge at which ``rst_core_n`` is sampled high after a core reset, and edge F is the first edge at which it is sampled low.

Core reset
~~~~~~~~~~

``rst_core_n`` is sampled by a synchronizer, so the core enters reset on a clock edge. This keeps every SRAM access whole: an asynchronous clear of the address and enable registers could break the macros' 0.9 to 1.4 ns hold.

* The core logic is in reset from edge F + 2 until edge R + 2. ``cor_out_valid`` and ``pt_out_valid`` are low from edge F + 2 until the first valid output after release.
* The core reset also flushes both link FIFOs. The link side samples ``rst_core_n`` on ``clk_tl``, so ``tl_in_ready`` and ``tl_out_valid`` keep their levels until the ``clk_tl`` edge that samples the pin low and fall just after it, never between edges. That edge is the first rising edge after the pin falls, or the next one when the pin falls less than 1.76 ns before the first (the pin's path to the sampling flops in the layout, at the slow corner, and 0.52 ns at the fast corner). Within that window the two outputs can fall one edge apart. A word taken at the sampling edge may be lost with the flush, and the core may already be in reset at that edge (from edge F + 2). A response taken there is delivered. In release 3.0 and revision 3.1 both fall as soon as ``rst_core_n`` falls, at any point of a ``clk_tl`` cycle.
* A core reset returns every register of the core to its reset value (see Registers). The kernels keep their contents. The lookahead and the history are cleared by the first pass after the release (see Passes).
* The residual and pass-through inputs are sampled from edge R + 3. A ``res_in_valid`` at edge R + 3 is captured.

Link reset
~~~~~~~~~~

``rst_tl_n`` is asserted asynchronously and released after two ``clk_tl`` edges. It flushes both FIFOs on both sides. Words in flight in either direction may be lost: a word that reaches the decoder within three ``clk_core`` edges after the pin falls is still executed, and every later one is flushed. Responses of words executed while the link side is in reset, or within three ``clk_core`` edges after it leaves reset, are dropped without setting status bit 0. The core is not reset. Passes, corrections, the fitter and every setting go on unchanged.

``tl_in_ready`` is low and ``tl_out_valid`` is low while either reset is asserted (for a core reset, from just after the first ``clk_tl`` edge that samples it), and for up to three ``clk_tl`` cycles after the later release. A word may be offered in the first cycle after release. It is accepted at the first ``clk_tl`` edge at which ``tl_in_ready`` is high.

Timing link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tl_in_data``
     - 32
     - in
     - Input word.
   * - ``tl_in_valid``
     - 1
     - in
     - A word is offered.
   * - ``tl_in_ready``
     - 1
     - out
     - The input FIFO can take a word. A word transfers at a ``clk_tl`` edge where valid and ready are both high.
   * - ``tl_out_data``
     - 32
     - out
     - Response word, defined only while ``tl_out_valid`` is high.
   * - ``tl_out_valid``
     - 1
     - out
     - A response is offered.
   * - ``tl_out_ready``
     - 1
     - in
     - The host takes the response at a ``clk_tl`` edge where valid and ready are both high.

Both streams are ordinary valid/ready streams. Each passes through an eight-word asynchronous FIFO. The decoder holds one more input word and ``tl_out_data`` one more response, so the block holds up to nine words in each direction. Words are executed in order by one decoder in the core domain, with one exception. The word after a PRELOAD, unless it is another PRELOAD or a READ_TAP, can be executed one edge before the PRELOAD's write reaches the kernel. A word is executed within 8 ``clk_core`` cycles after it is accepted when the FIFO held no older word and the word does not wait for an SRAM port (see Ports shared between requests).

Every word is a packet of its own, typed by bits [31:28]. The decoder holds no framing state, so a reset of either domain can lose only words in flight.

.. list-table:: Input words
   :header-rows: 1

   * - Type
     - Name
     - Fields
     - Action
   * - 0x1
     - PATTERN
     - [27:20] interval m, [3:0] bunch code
     - Store the word in lookahead slot m. No response.
   * - 0x2
     - PRELOAD
     - [27:25] cavity, [24] 1 for Q and 0 for I, [23:16] tap, [15:0] value
     - Write that half of the tap.
   * - 0x3
     - CAL
     - [19:16] entry, [9:0] charge
     - Write a calibration entry.
   * - 0x4
     - SHIFT
     - [27:25] cavity, [4:0] shift
     - Set that cavity's output shift.
   * - 0x5
     - STEP
     - [4:0] step
     - Set the fitter's step.
   * - 0x6
     - LEAD
     - [4:0] lead
     - Set the lead, 0 to 31 intervals.
   * - 0x7
     - ENABLE
     - [13:8] fit enables, [5:0] correction enables
     - Bit c enables cavity c.
   * - 0x8
     - INTERVAL
     - [7:0] interval number
     - Set the interval number of the next pass.
   * - 0x9
     - READ_REG
     - [7:0] register address
     - Read a register.
   * - 0xA
     - READ_TAP
     - [27:25] cavity, [24] 1 for Q and 0 for I, [23:16] tap
     - Read that half of a tap.

Bits not named above are ignored. A word of any other type, or a PRELOAD, SHIFT or READ_TAP word whose cavity is 6 or 7, is not executed. It sets status bit 2 and is answered with an error response.

Every word but PATTERN is answered by exactly one response word, in the order of the input words.

.. list-table:: Response words
   :header-rows: 1

   * - To
     - Response
   * - PRELOAD, CAL, SHIFT, STEP, LEAD, ENABLE, INTERVAL
     - The input word unchanged, sent once the word has been executed.
   * - READ_REG
     - [31:28] 0x9, [27:24] zero, [23:16] register address, [15:0] register value (zero-extended).
   * - READ_TAP
     - [31:28] 0xA, [27:25] cavity, [24] Q or I, [23:16] tap, [15:0] the stored value.
   * - anything else
     - [31:28] 0xF, [27:0] bits [27:0] of the input word.

A full response FIFO never stalls the decoder. The word is executed, its response is dropped and status bit 0 is set, so configuration traffic can never block the pattern words behind it.

Registers
~~~~~~~~~

Every register below is in the core domain and returns to its reset value on a core reset. A link reset leaves them alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00 to 0x0F
     - calibration entry 0 to 15
     - 10
     - 0
     - Charge for each bunch code, unsigned.
   * - 0x10 to 0x15
     - shift, cavity 0 to 5
     - 5
     - 0
     - Right shift of the accumulators before rounding.
   * - 0x18
     - step
     - 5
     - 0
     - Right shift of the fitter's update.
   * - 0x19
     - lead
     - 5
     - 0
     - Delay of the fitter's charge, in intervals.
   * - 0x1A
     - enables
     - 14
     - 0
     - [13:8] fit enables, [5:0] correction enables. Bits 7:6 read as zero.
   * - 0x1B
     - interval
     - 8
     - 0
     - Interval number of the pass in progress.
   * - 0x1C
     - status
     - 4
     - 0
     - Sticky flags: [0] a response was dropped, [1] a late PATTERN word was dropped, [2] a word was not executed, [3] a correction was saturated (from revision 1.1). A READ_REG of this address returns the flags and clears them.

Any other address reads as zero. A READ_REG of a setting (0x00 to 0x1A) returns the value last written, also before that value takes effect (see Settings in a pass).

Passes
------

The block works in passes of exactly 256 ``clk_core`` cycles, one pass per interval, with no gap between passes. Passes are counted from the core reset: pass 0 is the first. Let S(p) = R + 4 + 256 p. In pass p the kernel of every cavity that is corrected or refitted in that pass is read once per cycle, tap 255 first at edge S(p) and tap k at edge S(p) + 255 - k, so the last kernel read of pass p is at edge S(p) + 255. Pass p starts at edge S(p) - 1, and that edge is the pass start that settings and residuals refer to below.

Each pass has an interval number n, which is 0 in pass 0 and increments by one (modulo 256) every pass unless an INTERVAL word has set it for the pass.

Charge
~~~~~~

At the start of pass p the block reads lookahead slot (n + 1) mod 256, where n is pass p's interval number, and clears the slot. If the slot held a PATTERN word, the charge of pass p + 1 is the calibration entry that its bunch code selects, with the calibration in force at that read. Otherwise it is zero. The charge of pass 0 and of pass 1 is zero.

Write q(p) for the charge of pass p, with q(p) = 0 for any pass before pass 1 of the current reset.

Corrections
~~~~~~~~~~~

For each cavity c whose correction is enabled in pass p (p of 1 or more), the pass computes

.. math::

   A_I = \sum_{k=0}^{255} q(p - k)\, h_I[k], \qquad A_Q = \sum_{k=0}^{255} q(p - k)\, h_Q[k]

where h[k] is tap k of cavity c as read in pass p (Q1.15, signed 16-bit). Each product is exact (26 bits) and each sum is exact (34 bits). Each sum is then divided by 2 to the power of the cavity's shift and rounded to the nearest integer, with ties to the even integer, and saturated to -32768 to 32767.

The result leaves on ``cor_out_data[32c+31:32c]`` with I in bits [32c+31:32c+16] and Q in [32c+15:32c]. ``cor_out_valid[c]`` is high for the single cycle that begins at edge S(p) + 262, which is seven cycles after the last kernel read. The data holds its value until the cavity's next correction. It is zero from edge F + 2 of a core reset until the cavity's next correction.

No correction is sent for pass 0, whose history is being cleared, or for a cavity whose correction enable is low in that pass.

Saturation flag
~~~~~~~~~~~~~~~

From revision 1.1, status bit 3 is set when a correction that leaves on ``cor_out_data`` was out of range before rounding, in I or in Q. The test is on the shifted sum floor(A / 2^s), where s is the cavity's shift, and the bit is set when that value is below -32768 or above 32767. So -32768.5 (floor -32769) sets it although it is sent as -32768, and 32768 sets it. 32767.5 (floor 32767) does not set it, although it rounds to 32768 and is sent as 32767. Sums that land exactly on -32768 or 32767 do not set it. A cavity whose correction is disabled sends nothing and sets nothing.

The bit is set at edge S(p) + 260, two edges before the cycle in which ``cor_out_valid[c]`` is high. A READ_REG of 0x1C returns the flags as they stood before the edge at which the decoder executes it, and clears them at that edge. A flag raised at that same edge stays set and is returned by the next read. Like the other flags, bit 3 is cleared by a core reset and kept through a link reset. In revision 1.0 the register is 3 bits wide and bit 3 reads as zero.

Fitter
~~~~~~

Pass p (p of 1 or more) refits cavity c = p mod 6 when all of these hold:

* the cavity's fit enable is set in pass p;
* a residual has been captured since the start of pass p - 6, or since the core reset if that is later;
* no LEAD word has taken effect in passes p - 255 to p;
* no PRELOAD word for cavity c has been executed yet in pass p.

A refit does not depend on the cavity's correction enable. The residual register of cavity c is read at the start of pass p and its new-residual flag is then cleared, whether or not the other conditions hold. Every tap k of the cavity is then updated as

.. math::

   h'[k] = \mathrm{sat}_{16}\left(h[k] + \left\lfloor \frac{r \cdot q_d(p, k)}{2^{s}} \right\rfloor\right)

separately for I (with r the residual's I half) and Q (with r its Q half), where h[k] is the tap as read in pass p, s is the step in force in pass p, and q_d(p, k) = q(p - k - L). L is the lead that was in force when the charge of pass p - k entered the history, which is the lead of pass p - k - 1. The product is exact and the floor rounds toward minus infinity.

The new value of tap k is written by the start of pass p + 1's read of that tap, so pass p + 1 uses every update of pass p.

A PRELOAD word is executed at the edge at which its write reaches the kernel. A PRELOAD word for cavity c cancels every fitter write to cavity c that has not been made by then, including writes already in the fitter's pipeline and the last taps of the previous pass's refit. Taps whose new value was written before the PRELOAD word was executed keep it. Every later tap keeps its old value, and the preloaded tap holds exactly the preloaded half. A PRELOAD word executed at or after the start of pass p counts for pass p. The fitter next writes cavity c in its next refit pass that no PRELOAD word for it reaches.

Residuals
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``res_in_data``
     - 192
     - in
     - Six residuals, cavity c in bits [32c+31:32c], I in the upper half, each half signed 16-bit.
   * - ``res_in_valid``
     - 1
     - in
     - All six residuals are captured at this edge and every new-residual flag is set.

A residual captured at the same edge as the start of a pass counts for the next refit of its cavity: its flag stays set.

Settings in a pass
~~~~~~~~~~~~~~~~~~

A setting takes effect at the first pass start after its word is executed, and holds for the whole of that pass, including the cycles that its last taps spend in the pipelines after the pass has ended. So the shift and correction enable of a correction, and the cavity, residual, step and fit enable of a refit, are those of the pass in which its taps were read. A word executed in the 8 cycles before a pass start may take effect at that start or at the next, so a test must keep its setting words clear of that window to know which. The calibration table is the one exception. The charge read at a pass start is looked up in the table three edges after that start, so a CAL word executed at the start edge or at either of the two edges after it already applies to that charge.

Lookahead and history
~~~~~~~~~~~~~~~~~~~~~

A PATTERN word for interval m executed in a pass whose interval number is n is stored in slot m unless m = (n + 1) mod 256, whose slot has already been read. Such a late word is dropped and sets status bit 1. A word for any other interval is stored, so the block holds words for intervals n + 2 to n + 256. A second word for the same slot replaces the first. An interval whose word is lost has zero charge, and every other interval keeps its own charge.

Pass 0 after a core reset clears every lookahead slot and every history word. No PATTERN word is stored during pass 0, so a PATTERN word waits for pass 1 and the input stalls behind it.

An INTERVAL word sets the number of the next pass. The charge of that pass was read in the pass before, from the slot of the old numbering.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pt_in_data``, ``pt_in_valid``
     - 256, 1
     - in
     - Eight probe samples, probe j in bits [32j+31:32j], I in the upper half.
   * - ``pt_out_data``, ``pt_out_valid``
     - 256, 1
     - out
     - The same, exactly two ``clk_core`` cycles later.

Whatever is on ``pt_in_data`` and ``pt_in_valid`` at edge t is on ``pt_out_data`` and ``pt_out_valid`` after edge t + 1, until edge t + 2. The block does not look at the data. ``pt_out_valid`` is low in core reset.

Ports shared between requests
-----------------------------

Wherever two requests can meet on one address or resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - PRELOAD against the sweep, same kernel and tap in one cycle
     - The PRELOAD waits one cycle, so a write never meets a read of the same address. The sweep reads the old value if it reads the tap before the write, the new one after.
   * - PRELOAD against the fitter, same kernel
     - The PRELOAD wins and cancels the fitter's remaining writes to that kernel for the pass (see Fitter).
   * - READ_TAP against the sweep or the fitter
     - The read waits for a cycle in which the fitter is not writing that kernel and the sweep is not reading that tap. It returns the value stored at that cycle.
   * - PATTERN against the lookahead's own read and clear
     - The sequencer owns the lookahead port for the first two cycles of each pass and for the whole of pass 0. A PATTERN word waits until the port is free.
   * - Two words for one lookahead slot
     - The later word wins.
   * - Residual capture against the fitter's read
     - See Residuals.
   * - A setting written during a pass
     - See Settings in a pass.
   * - Input FIFO full
     - ``tl_in_ready`` is low. Nothing is lost.
   * - Input FIFO empty
     - The decoder is idle. Passes go on with the settings in force.
   * - Response FIFO full
     - The response is dropped and status bit 0 is set. The decoder does not stall. The decoder sees a place freed three ``clk_core`` edges after the host takes a response, so a response can be dropped while seven earlier responses wait for the host, and never while fewer wait.
   * - Response FIFO empty
     - ``tl_out_valid`` is low.

Test mode
---------

The block has eight scan chains of 4,612 flip-flops in all. Chain 0 holds the 317 flip-flops of the ``clk_tl`` domain and shifts on ``clk_tl``. Chains 1 to 7 hold 613 or 614 flip-flops each and shift on ``clk_core``. ``test_mode`` selects test mode and ``scan_en`` selects shift or capture within it. Both are held low in functional operation.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Operation
   * - 0
     - 0
     - Functional. ``scan_in`` is ignored and ``scan_out`` is low.
   * - 1
     - 1
     - Shift. Each chain moves one bit per rising edge of its clock, from ``scan_in[i]`` to ``scan_out[i]``.
   * - 1
     - 0
     - Capture. Every flip-flop takes its functional next state at a rising edge of its clock.
   * - 0
     - 1
     - Not used. Every flip-flop takes its scan input, every clock gate is open and every memory enable is low.

While ``test_mode`` is high both reset pins act directly on the registers, without their synchronizers, and the tester must hold both high (inactive) through shift and capture. The pins may be used to reset the block between patterns.

Shift
~~~~~

From revision 3.1, ``scan_en`` opens every clock gate of both clocks, and holds the memory enable of every SRAM port low (the lookahead's port and both ports of the seven two-port macros). In shift the macros therefore neither read nor write, whatever the chains hold, and their read data stays as it was at the last read before shifting began. In revision 3.0 ``test_mode`` opened the clock gates and the macros were accessed at every shift clock.

The shift constraints time both clocks at 25 MHz (40 ns), rising together. Inputs, ``scan_en`` included, are driven and outputs sampled 8 ns from the rising edge of the port's clock (``scan_in[0]`` and ``scan_out[0]`` on ``clk_tl``, the other chains and ``scan_en`` on both). After a rising edge of its clock, ``scan_out[i]`` shows the last flip-flop of chain i.

Capture
~~~~~~~

The tester lowers ``scan_en`` with ``test_mode`` high and gives one rising edge of ``clk_core`` and then one rising edge of ``clk_tl``. The two clocks are asynchronous in the design, so a joint edge would race at the crossings between them (the link FIFOs' words and Gray pointers and the synchronizer stages). Capture therefore follows these rules:

* ``scan_en`` falls after the last shift edge while both clocks are low, and the ``clk_core`` capture edge comes one shift period after the last shift edge.
* The ``clk_tl`` capture edge follows the ``clk_core`` capture edge by at least one shift period (40 ns).
* ``scan_en`` rises while both clocks are low, at least one shift period after the ``clk_tl`` capture edge, and unloading starts with the next rising edges of both clocks.

The shift constraints time ``scan_en`` as an input that changes up to 8 ns after a rising edge, and leave it more than 28 ns of setup at every clock gate and memory enable, so a change at the falling edge, 20 ns after the rising edge, is also met.
* ``test_mode`` changes only with both clocks stopped. The block needs a core reset and a link reset after test mode to return to functional operation.

At the ``clk_core`` edge every register of the core domain takes its functional next state from the loaded values and the input ports. A register behind a clock gate does so only if the gate's functional enable is high, and otherwise keeps its loaded value. The ``clk_tl`` edge then does the same for the link domain, from values that include what the core domain captured.

The macros' memory enables follow the loaded registers in capture, so the ``clk_core`` capture edge can read or write a macro at the address that the chains hold. The registers that load SRAM read data at that edge (the kernel, history and lookahead read registers) take the macro's output as it stood before the edge. That is the data of the macro's last read before shifting began, which in a run of patterns is the read made at an earlier pattern's capture edge, or unknown after power-up. A test pattern must treat those registers as unknown unless it knows that read.
