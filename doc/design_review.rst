Design review
=============

The plan was reviewed against the customer's requirements before design
work, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each row below is a fault that the
review could show with a failing case, the fix now in the design, and the
test or run that covers it. Bench runs are named by their plusargs (see
Top-level testbench, section Runs). Rows DR-11 and DR-12 came from a second
reading of the plan, and DR-13 from the top's first whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - Scan shift loads 1s into the per-port software reset bits and the
       clamp enables, which sit on the top's chains. Each 1 resets a port for
       a shift cycle, so its chains unload zeros, and a set clamp bit forces
       ``scan_out`` of ports 2 and 3 to 0. Capture pulses the port resets
       too.
     - In test mode each port's ``rst_n`` comes from the ``rst_core_n`` pin
       alone, the software reset bits are ignored and the clamps are held
       open.
     - Scan shift simulation of the final netlists through all 11 chains
       with 1s in those registers (``make gatesim-scan``; the fault
       ``port-reset`` of ``make gatesim-faults`` shows it catching the
       failing case).
   * - DR-02
     - high
     - With ports 2 and 3 unpowered, clamps that reset open let X into the
       APS, BER, counter and log state before software can set them, and
       that state holds itself. Clamps that reset closed instead hold BIST
       done of ports 2 and 3 at 0, so a two-port card never finishes its
       self-test.
     - Clamps reset closed (``port_enable[3:2]`` resets to 0). The BIST
       controller counts a clamped port as done and not failed and marks its
       SRAMs as not tested.
     - Bench run ``test=mbist``; the four-state simulation of the final
       netlist with ports 2 and 3 unpowered (``make gatesim-unpowered``).
   * - DR-03
     - high
     - A fibre cut that makes the SerDes hold ``rx_valid`` low stops the word
       counter, so no errored framing pattern is ever seen and the selector
       never moves.
     - LOS after 10,000 cycles with no good word, counted as signal fail.
     - Bench run ``test=aps`` (LOS on a working port in 1+1 and ring mode).
   * - DR-04
     - high
     - A ring node must send different K1/K2 on its west and east spans, but
       the plan gave one pair per group.
     - ``sel_k1`` and ``sel_k2`` carry K1/K2 to transmit for each port.
     - Bench run ``test=aps``; the ring model in model/aps transmits on both
       spans.
   * - DR-05
     - high
     - An STS-12c with its master in lane 0 and slaves in lane 1: the master
       goes to LOP and the slaves still report no defect, because the lanes
       share no state.
     - A merge step after the lane walk applies a 48-bit concatenation map.
     - Bench run ``test=pointers`` (STS-3c, STS-12c, STS-48c with LOP and
       AIS-P on the master, settle time measured).
   * - DR-06
     - medium
     - Per-STS-1 B2 counts and justifications can give 48 counter updates a
       port in about 100 cycles, far more than a single-port SRAM retires.
     - Ports accumulate over a frame and drain; the counter SRAM clears
       itself after reset; per-STS-1 events are summarized per frame; the
       log and DCC buffers have overflow flags.
     - Bench run ``test=workload`` (justifications on all 48 STS-1s of all
       four ports in one frame, B2 errors on every STS-1, counts compared
       exactly with the model).
   * - DR-07
     - medium
     - ``presetn`` alone during an APB write clears the holding registers and
       the core writes 0 to a wrong address; a port reset clears its
       streams' registers in the cycle the top samples them.
     - Four-phase level handshake, holding registers without reset, the core
       drops a request whose ``pclk`` side was reset; the top gates each
       port's streams with its registered reset and clamp bits.
     - Bench run ``test=resets``.
   * - DR-08
     - medium
     - On a two-port card a read of port 2's DCC buffer waits for an
       acknowledge that the clamp holds at 0, and the processor stalls.
     - An access to a clamped or reset port completes at once with
       ``apb_pslverr``, decided in the top.
     - Bench run ``test=clamp``.
   * - DR-09
     - medium
     - Counting the planned state gives about 4,400 scan registers a
       partition, so a 950 um partition starts above 52% utilization and a
       4.0 mm die leaves no room for the edge strips.
     - Partitions about 990 um square and the die about 4.15 x 1.35 mm, set
       from the first synthesis.
     - First synthesis cell counts and the placed utilization (First
       synthesis of both levels, and Trial placement of both levels).
   * - DR-10
     - medium
     - VDD_SW enters only at four south taps, so the north half of ports 2
       and 3 is fed over about 950 um, which the top's channel straps alone
       cannot carry within the top's share of the drop.
     - Partition TopMetal1 VDD and VSS full height with at least 25 um per
       net; the south TopMetal2 feed runs over the partitions' bottom rows;
       the limit is split 1.35% top and 0.25% partition.
     - Top-level static IR of the whole sign-off run with the taps as the
       feed points (Top second pass, section Sign-off).
   * - DR-11
     - high
     - BIST started from the ``mbist_en`` pin runs while ports 2 and 3 are
       still clamped, because only test mode opens the clamps. The pins then
       show done and not failed with four SRAMs untested, and a bad DCC SRAM
       ships.
     - BIST starts by a register write, which software issues after setting
       ``port_enable``; MBIST_STATUS reports which SRAMs were tested, and
       production test checks all ten.
     - Bench run ``test=mbist`` (clamped ports reported untested, all ten
       tested when enabled).
   * - DR-12
     - medium
     - With four ports' frames aligned and a drain every 8 cycles, counter
       updates fill the single-port counter SRAM for 512 cycles, so each
       software read delays later updates and a count is lost.
     - Ports drain at most once in 16 cycles; the counter SRAM runs a fixed
       16-cycle schedule with half its cycles kept for register accesses.
     - Bench run ``test=sram`` (counter reads and clears racing the
       updates of four ports).
   * - DR-13
     - medium
     - The south margin's always-on VDD rows, which hold the input buffers of
       ``rx2`` and ``rx3``, lie below ports 2 and 3, where the south edge has
       only VDD_SW taps. They reach the VDD taps below ports 0 and 1 along
       the margin alone, and the top's static drop on VDD reads 2.37%
       (28.5 mV) at the ``rx2`` buffers, against the top's 1.35%.
     - Each channel carries a 10 um TopMetal1 VDD strap over the full die
       height, which feeds the margin's rows from the band every partition
       pitch. The first pass had meant a VDD and VSS pair there, but the
       grid generator had dropped it for lying too close to a partition.
     - Top-level static IR of the whole sign-off run
       (Top second pass, section Sign-off).

