Design review
=============

These faults were found by working concrete cases through the design before
its RTL was written. Each is fixed in the specification unless its row says
otherwise. Bench runs are named by their plusargs, and "flow" marks a check on
the placed or routed design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - With four CPU ports reading at once, each CPU output carries four
       response flits per read plus the requests to its socket, and the two
       link inputs deliver at most two response flits per cycle. The best mix
       gives 40/9 = 4.44 cycles per read, so a four-reader workload cannot
       reach 4 cycles.
     - The workload reads with two or three ports at a time, rotating over
       all four, and reports the worst port. The interface states the
       four-reader bound and that at most three ports reach 4 cycles
       together.
     - ``test=workload`` (``read_interval_cycles``), ``test=four_readers``
   * - R2
     - high
     - A VC that has backed up into the SRAM refills a single head register
       one or two cycles after each grant, so it sends 0.5 flit per cycle or
       less.
     - A two-entry head queue per VC reads ahead, and a grant pops it. The
       grant-to-read-address loop has its own budget (about 718 ps left for
       logic at 850 MHz).
     - ``test=permutation`` with all VCs backed up first; flow timing of the
       loop
   * - R3
     - high
     - One output register used by both ``req_out`` and the reorder buffer
       either loses a refused request under a response flit or blocks the
       CPU's responses, which can deadlock two sockets. A one-entry credit
       loop also caps ``req_out`` well below one flit per cycle.
     - The CPU output is split. Responses go to the reorder buffer's write
       port, and requests enter a ``req_out`` queue of four entries whose
       free count is the VC 1 and VC 2 credit.
     - ``test=req_out_stall``, ``test=permutation``, the message-level model
       of ``make model``
   * - R4
     - medium
     - At a link input, choosing the buffer region by the window's fast bit
       overflows a region that the partner's credits did not cover, and
       choosing it by the wire VC lets a read on VC 1 pass a write to the same
       address on VC 2.
     - At link ports the region follows the wire VC, and the fast bit only
       chooses the VC at CPU ports. The link partner must keep every request
       to one address on one VC.
     - ``test=credits`` (both request VCs into one window, credits balanced,
       order checked per VC)
   * - R5
     - high
     - A partner that resets its counters to our allotment sends a header in
       the first cycle after reset, while our input is still held by the reset
       synchroniser. The flit is lost and the partner's count stays one short.
     - Credit counters on both sides reset to zero, and each receiver returns
       its allotment as credit pulses after its own reset has ended.
     - ``test=core_reset`` (partner offers a flit in the first cycle after
       reset)
   * - R6
     - medium
     - A posted write waits on VC 2, a register write makes its window fast,
       and a read to the same address passes the write on VC 1 and returns old
       data.
     - Order is free across a write to the window that covers an address.
       Software drains the port before remapping, and the interface says so.
     - ``test=reg_traffic`` (routing before and after each write, either order
       accepted across it)
   * - R7
     - medium
     - A core reset during a register read clears the acknowledge and the
       read data while the register side has already seen the acknowledge, so
       the read returns zero or is repeated, and a repeated write survives the
       reset.
     - The core half of the handshake is reset by ``reg_rst_n`` synchronised
       into ``core_clk``. A read in flight returns its value from before the
       reset, a write taken before it is not repeated, and new accesses wait
       for the reset to end.
     - ``test=core_reset``, ``test=reg_reset``
   * - R8
     - medium
     - With synchronous resets only, a clock-gated window register gets no
       edge during reset and keeps its old bounds after a core reset.
     - Each clock gate's enable is the functional enable or the domain's
       reset.
     - ``test=core_reset`` (every window reads zero and traffic misses); the
       four-state Icarus script
   * - R9
     - medium
     - The ECO freezes the clock tree and the power grid but is signed off at
       850 MHz. The port-register window shrinks from 61.0 to 58.8 ps, and a
       base IR drop of 2.95% grows to about 3.05% with 3.7% more logic power.
     - The base tree holds port registers within 58 ps of the mean, and the
       base grid is planned for at most 2.8% static drop.
     - Own skew script on the routed base against 58 ps; base IR drop
       against 2.8%
   * - R10
     - low
     - Sending straight to ``rsp_out`` only the flit that completes the
       oldest read either puts its last flit ahead of the others or delays the
       first flit of a link-to-CPU response past 8 cycles.
     - The reorder buffer drains flit by flit. A flit goes straight out when
       it is the next one due and nothing older is held.
     - ``test=latency`` (every pair, responses included)
   * - R11
     - low
     - The specification's ceiling of 100,000 cells lets synthesis grow to
       three times the planned size unnoticed.
     - No change. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. The planned 50,000 placed cells
       are tracked by the project's own figure, and ``STT_ENTRIES`` is set
       from it.
     - Placed-cell count in the run table after the first synthesis and
       placement
   * - S1
     - high
     - Both ends of a link are reset together but release separately. If our
       receiver leaves reset first, its allotment pulses reach a partner
       counter that is still held at zero and are lost for good, and the link
       hangs. The same happens to our counters when the partner leaves first.
       Releasing both sides in the same cycle hides it.
     - Each side shows a live level (``io_out_live``, ``up_out_live`` out,
       ``io_in_live``, ``up_in_live`` in) while its transmitter counters are
       out of reset. A receiver returns its allotment only after it has seen
       the partner's level high.
     - ``test=credits`` (either side released first, and one released many
       cycles late), ``test=core_reset``
   * - S2
     - high
     - A 64-byte write at 0x0FFE0 matches window 0 by its header although its
       last 32 bytes lie in window 1. With different VCs a later read of
       0x10000 passes it, and with different targets those bytes reach the
       wrong home.
     - A request hits a window only if its first and last bytes both lie
       inside it. Any other request is a miss with the usual error response
       or drop.
     - ``test=misses`` (window-crossing requests), ``test=directed`` (hit
       rule at page boundaries)
   * - S3
     - medium
     - The STT keeps one error bit per read and the reorder macros hold data
       only, so a response with err 0, 0, 1, 0 reaches the CPU as 0, 0, 1, 0
       when it goes straight through and as 1, 1, 1, 1 when it was buffered.
       A controller that reads the status from one flit decides differently
       in the two cases.
     - The err bit of the last ``rsp_out`` flit is the OR of all the read's
       err bits and is its status. Earlier flits' err is not significant.
     - ``test=req_out_stall`` (err on a middle flit, both straight through and
       buffered)
   * - S4
     - medium
     - A base that closes with the full 25% SLVT leaves the ECO no net swap to
       SLVT, since the cap is reached and every swap back uses the same 5% of
       touched instances. The fault would only show after the base is frozen.
     - The project's own check holds the base to 20% SLVT, which leaves the
       5% that the ECO may touch. The ECO revision is held to the
       specification's 25%.
     - Own SLVT script on the base (20%) and on the ECO (25%)
