Pielinen-OHP interface
======================

Pielinen-OHP receives four OC-48 lines as 32-bit words on ``clk_core``,
frames, descrambles and checks each one in a port partition (``ohp_port``),
and passes the overhead results to the top (``ohp_top``), which runs the APS
controller, the BER monitors, the performance counters, the event log and the
APB3 registers. This page lists what is seen at the pins and in the registers.
Timing figures count edges of ``clk_core`` unless a row says otherwise.

SONET byte positions
--------------------

An STS-48 frame is 9 rows of 4,320 bytes, so 9,720 words of 32 bits. The first
byte of a word is in bits 31:24. Within a row, transport overhead byte ``b``
(0 to 143) belongs to column group ``b / 48`` and byte position ``b % 48``.
Word ``w`` of a frame is row ``w / 1080`` and word column ``w % 1080``. The
overhead bytes that the design reads are:

=========  ===  ===========  =================  ===========
byte       row  row bytes    frame words        byte lane
=========  ===  ===========  =================  ===========
A1, A2     0    0 to 95      0 to 23            all
B1         1    0            1080               0
D1 to D3   2    0, 48, 96    2160, 2172, 2184   0
H1         3    0 to 47      3240 to 3251       all
H2         3    48 to 95     3252 to 3263       all
B2         4    0 to 47      4320 to 4331       all
K1, K2     4    48, 96       4332, 4344         0
D4 to D12  5-7  0, 48, 96    5400, 5412, ...    0
S1         8    0            8640               0
M1         8    50           8652               2
=========  ===  ===========  =================  ===========

Rows are numbered from 0. The row 0 overhead (words 0 to 35) is not
scrambled.

The 48 byte positions of a column group carry the STS-1s in the two-stage
interleave of GR-253 (16 STS-3s of three STS-1s each), so byte position
``b`` carries STS-1 number ``n = 3 (b mod 16) + b / 16 + 1``. An STS-3c at
STS-3 number ``k`` (0 to 15) therefore occupies byte positions ``k``,
``k + 16`` and ``k + 32``. Counters 0 to 47, the STS1_n registers and the
concatenation rules use STS-1 numbers. A concatenated group starts at its
master and continues with the following STS-1 numbers that carry the
concatenation indication. The scrambler (x^7 + x^6 + 1) restarts with all ones at the most
significant bit of word 36.

Port partition ``ohp_port``
---------------------------

Every output is driven from a register. ``POINTER_LANES`` (1 to 4) is a
parameter with its default set in the module, and the default is 4.

==============  ====  =====  ===========================================
port            dir   width  meaning
==============  ====  =====  ===========================================
clk_core        in    1      core clock
rst_n           in    1      asynchronous reset, active low, released
                             synchronously by the top
test_mode       in    1      scan test mode
scan_en         in    1      scan shift enable, also the clock gates' test
                             enable
scan_in         in    2      scan chain inputs (tied off in RTL)
scan_out        out   2      scan chain outputs (0 in RTL)
rx_valid        in    1      receive word valid
rx_data         in    32     receive word
dsc_valid       out   1      descrambled word valid
dsc_data        out   32     descrambled, aligned word
dsc_sof         out   1      word 0 of a frame, only while in frame
dsc_toh         out   1      word holds transport overhead (word column
                             0 to 35), only while in frame
cfg_req         in    1      register bus request, one cycle
cfg_write       in    1      write when 1, with ``cfg_req``
cfg_addr        in    10     word address, with ``cfg_req``
cfg_wdata       in    32     write data, with ``cfg_req``
cfg_ack         out   1      one-cycle acknowledge of a request
cfg_rdata       out   32     read data, with ``cfg_ack``, else 0
st_los          out   1      loss of signal
st_lof          out   1      loss of frame
st_oof          out   1      out of frame
st_ais_l        out   1      line AIS (K2 bits 6 to 8 = 111)
st_rdi_l        out   1      line RDI (K2 bits 6 to 8 = 110)
st_sf           out   1      line signal fail: LOS, LOF or AIS-L
st_k1           out   8      accepted K1
st_k2           out   8      accepted K2
st_k_valid      out   1      accepted K bytes valid and no signal fail
st_s1           out   4      accepted S1 bits 5 to 8
st_frame        out   1      one cycle per received frame while in frame
st_b2_errors    out   9      B2 errors of that frame, all STS-1s, with
                             ``st_frame``
pm_valid        out   1      counter increment valid
pm_index        out   6      counter number, table below
pm_delta        out   16     amount to add
ev_valid        out   1      event valid
ev_code         out   6      event code, table below
ev_data         out   8      event data
mbist_en        in    1      memory BIST mode (SRAM BIST ports selected)
mbist_start     in    1      one-cycle start of the March C- run
mbist_done      out   1      both SRAMs tested since the last start
mbist_fail      out   1      a miscompare was seen
==============  ====  =====  ===========================================

A port in reset drives ``st_los``, ``st_lof``, ``st_oof`` and ``st_sf`` high,
``st_k_valid`` low and every other output low. The top's clamps on ports 2
and 3 force the same values.

Top ``ohp_top``
---------------

================  ====  =====  =====  ========================================
port              dir   width  edge   meaning
================  ====  =====  =====  ========================================
clk_core          in    1      north  core clock, 7.5 ns
rst_core_n        in    1      north  core reset, asynchronous, active low
pclk              in    1      west   APB clock, 20 ns
presetn           in    1      west   APB reset, asynchronous, active low
rx0_valid ...     in    1      south  receive valid of port 0 to 3
rx0_data ...      in    32     south  receive word of port 0 to 3
dsc0_valid ...    out   1      north  as the partition's ``dsc_`` outputs
dsc0_data ...     out   32     north
dsc0_sof ...      out   1      north
dsc0_toh ...      out   1      north
sel_switch        out   4      north  per port, traffic of that port's span is
                                      selected from the protection side
sel_bridge        out   4      north  per port, traffic of that port's span is
                                      bridged to the protection side
sel_pass          out   2      north  per group, ring pass-through
sel_k1            out   32     north  K1 to transmit, port ``p`` in bits
                                      8p+7 to 8p
sel_k2            out   32     north  K2 to transmit, likewise
bus_in            in    272    west   cross-connect bus
bus_out           out   272    east   ``bus_in`` three cycles later
apb_psel          in    1      west   APB3, on ``pclk``
apb_penable       in    1      west
apb_pwrite        in    1      west
apb_paddr         in    16     west   byte address
apb_pwdata        in    32     west
apb_prdata        out   32     west
apb_pready        out   1      west
apb_pslverr       out   1      west
irq               out   1      west   level interrupt, on ``pclk``
test_mode         in    1      west   scan test mode
scan_en           in    1      west   scan shift enable
scan_in           in    11     west   chains: port p on bits 2p+1 and 2p,
                                      top ``clk_core`` on 9 and 8, top
                                      ``pclk`` on 10
scan_out          out   11     west   likewise
mbist_en          in    1      west   memory BIST mode
mbist_done        out   1      west   BIST run finished
mbist_fail        out   1      west   a tested SRAM failed
================  ====  =====  =====  ========================================

``bus_out`` is ``bus_in`` delayed by exactly three ``clk_core`` cycles. While
``rst_core_n`` is asserted the three stages hold zero. Their reset is released
through the synchronizer and the release register, so ``bus_out`` is zero up to
the sixth edge after ``rst_core_n`` rises.

Group 0 is ports 0 and 1, group 1 is ports 2 and 3. In a 1+1 group the even
port is the working line and the odd port the protection line. In a ring group
the even port is the west span and the odd port the east span.

Register bus and streams
------------------------

The top issues a ``cfg_req`` at most every fourth cycle to a port, and never
while the port is in reset or clamped. The port answers with ``cfg_ack``
within 4 cycles. A register read returns data with the acknowledge, and a
write takes effect at the edge of the acknowledge.

``pm_valid`` rises at most once in 16 cycles of one port. At each frame end
the port moves its 64 accumulated counts into a drain buffer, clears the
accumulators, and sends each non-zero count in index order, one every 16
cycles, so that 64 updates take 1,024 cycles against at least 9,720 cycles a
frame. A port's accumulated counts saturate. While the line is out of frame
no frame end arrives, so the port moves its counts every 32,768 cycles
instead, and declarations still reach the top. ``ev_valid`` rises at most
once in 16 cycles of one port; a port holds up to 16 events for sending and
counts a lost event as event 0x0c.

=====  ==========================================================
index  counter
=====  ==========================================================
0-47   B2 BIP-8 errors of STS-1 number index + 1
48     B1 BIP-8 errors
49     B2 BIP-8 errors, all STS-1s
50     REI-L (M1 value, 0 to 255, a frame)
51     OOF declarations (SEF)
52     LOS declarations
53     LOF declarations
54     frames with AIS-L at their K2 byte
55     frames with RDI-L at their K2 byte
56     pointer increments, all STS-1s
57     pointer decrements, all STS-1s
58     new data flags accepted, all STS-1s
59     STS-1 frames in AIS-P
60     STS-1 frames in LOP-P
61     frames whose word 0 arrived in frame
62     section DCC bytes lost to overflow
63     line DCC bytes lost to overflow
=====  ==========================================================

======  ============================================================
code    event, with ``ev_data``
======  ============================================================
0x01    LOS changed, bit 0 new state
0x02    LOF changed, bit 0 new state
0x03    OOF changed, bit 0 new state
0x04    AIS-L changed, bit 0 new state
0x05    RDI-L changed, bit 0 new state
0x06    accepted K1/K2 changed, the new K1
0x07    accepted S1 changed, bits 3 to 0 the new value
0x08    AIS-P changed in this frame, the number of STS-1s
0x09    LOP-P changed in this frame, the number of STS-1s
0x0a    new data flags in this frame, the number of STS-1s
0x0b    DCC overflow flag set, bit 0 section, bit 1 line
0x0c    events lost, the number lost (saturating at 255)
======  ============================================================

Defects and timing
------------------

==========  =================================================================
item        rule
==========  =================================================================
good word   a receive word with ``rx_valid`` high and data not all zero
LOS         declared when the pins carry no good word at edges t+1 to
            t+10,000, t being the edge that sampled the last good word;
            ``st_los`` is then high from edge t+10,002. Cleared when two
            consecutive framing patterns are found after the declaration,
            with no 10,000-cycle stretch without a good word between them.
framing     while out of frame, the 64-bit window of the last two valid words
            is searched at 32 offsets for F6F62828; a hit sets the offset and
            the next frame's pattern is checked there. Two consecutive good
            patterns clear OOF. In frame, four consecutive errored patterns
            (any bit wrong in the 32-bit field) set OOF.
LOF         OOF for ``lof_set`` frames of 9,720 valid words (register,
            default 24, 3 ms) sets LOF; in frame for ``lof_clear`` frames
            (default 24) clears it.
B1          BIP-8 over every byte of the previous frame after scrambling,
            against B1 of this frame after descrambling. The error count is
            the number of bits that differ.
B2          per STS-1, BIP-8 over the previous frame's bytes of that STS-1
            outside rows 0 to 2 of the transport overhead, after
            descrambling, against that STS-1's B2 byte.
B1, B2      errors are counted only in a frame whose checked bytes all arrived
            in frame: B2 from the frame after the one in which OOF clears, B1
            from the frame after that. Earlier frames report 0.
REI-L       the M1 byte as an unsigned count.
K1/K2       accepted when equal in three consecutive frames. An accepted pair
            is kept through a signal fail, with ``st_k_valid`` low.
S1          bits 5 to 8 accepted when equal in eight consecutive frames.
AIS-L,      K2 bits 6 to 8 equal to 111 (AIS-L) or 110 (RDI-L) in five
RDI-L       consecutive frames sets the defect, five frames without clears it.
pointers    per STS-1 as GR-253 section 3.5 describes: NORM, AIS-P and LOP-P
            states, three equal new pointers, NDF, 8 invalid pointers to
            LOP-P and 3 AIS pointers to AIS-P. In LOP-P, a pointer with an
            enabled NDF and a valid offset counts among the three equal new
            pointers. Every STS-1 starts in LOP-P after reset, and the states
            hold while the line is out of frame.
increments  an increment needs at least 3 of the 5 I bits inverted and fewer
            than 3 D bits, a decrement the reverse. An increment or decrement
            is taken only if the active pointer has not changed in the three
            frames before, by an NDF, an adjustment, or three equal new
            pointers (the first ones after reset too).
slaves      three concatenation indications in a row make an STS-1 a slave,
            which follows its master. Three equal valid pointers make a slave
            a master in NORM. Eight pointers in a row that are neither
            concatenation indications nor AIS pointers make a slave LOP-C,
            and its group LOP-P. Three indications bring a LOP-C slave back.
            A master's NDF, increment or decrement counts once for each STS-1
            of its group.
settling    every STS-1's pointer status is final within 200 / POINTER_LANES
            + 12 cycles after the last H2 word was sampled at the pins.
==========  =================================================================

A signal fail counts as declared at the edge where ``st_sf`` of the port sets.
The selector command (``sel_switch``, ``sel_bridge``, ``sel_pass``) reaches
its new value at most 5 cycles later when the hold-off time is zero. With
LOS, that is by edge t+10,007.

The next table gives how soon each output follows what decides it. Unless a
row says otherwise, t is the ``clk_core`` edge at which the pins sample the
receive word that completes the framing pattern or the word named in the
row. An aligned word is taken from two receive words, and the later one
completes it. The figures hold for any pattern of ``rx_valid``.

======================  ========================================================
output                  edge
======================  ========================================================
``st_oof``              t+4, t completing the framing pattern that sets or
                        clears OOF
``st_lof``              t+4, t completing the last of the ``lof_set`` (or
                        ``lof_clear``) frames of 9,720 valid words, counted
                        from the receive word after the one that changed OOF
``st_los`` clear        t+5, t completing the second framing pattern
``st_ais_l``,           t+7, t completing the K2 word (4344) of the fifth frame
``st_rdi_l``
``st_k1``, ``st_k2``    t+7, t completing the K2 word of the third equal frame
``st_s1``               t+7, t completing the S1 word (8640) of the eighth
                        equal frame
``st_sf``               the same edge as the ``st_los``, ``st_lof`` or
                        ``st_ais_l`` change that sets or clears it
``st_k_valid``          with ``st_k1`` when a pair is first accepted, and
                        otherwise with ``st_sf``
STATUS, OVERHEAD        one edge before the matching ``st_`` output
``dsc_`` word           t+6, t completing that aligned word
``st_frame``,           t+9, t completing the frame's last B2 word (4331)
``st_b2_errors``
``pm_``                 the counts move at the edge where ``dsc_sof`` rises,
                        or 32,768 edges after the last move when no frame end
                        comes first. Non-zero count n (from 0) leaves 3 + 16n
                        edges after the move. A move that finds the previous
                        counts still draining waits until they have left.
``ev_``                 4 edges after the change inside the port when no other
                        event of the port waits: 3 edges after the ``st_``
                        output for codes 0x01 to 0x07, t + 96 / POINTER_LANES
                        + 16 for codes 0x08 to 0x0a (t completing the last H2
                        word, 3263), and t+12 for code 0x0b (t completing the
                        last D byte of the dropped buffer word). Every event
                        sent ahead of it adds up to 16 cycles.
DCC capture             the write pointer moves at t+8, t completing the D byte
                        that completes the buffer word, and the SRAM is written
                        at t+9
APB transfer            counted in ``pclk`` edges from edge S, at which the
                        bridge takes the access (the edge that ends the setup
                        phase when the bridge is idle), to the edge that
                        completes the transfer, with ``pclk`` at 20 ns and
                        ``clk_core`` at 7.5 ns: 7 for a top register and for
                        an access refused at once with ``apb_pslverr`` (6 when
                        a ``clk_core`` edge falls on S), 8 to 12 for the
                        counters and the log, and 9 to 10 for a port. The
                        bridge takes the next access from the third or fourth
                        edge after one completes. An access taken at the third
                        or fourth edge after ``presetn`` rises completes three
                        edges later than these figures.
======================  ========================================================

Registers
---------

APB addresses are byte addresses, and every register is 32 bits wide. An
access to an address that no table lists completes with ``apb_pslverr``, and
so does an access whose ``apb_paddr`` bits 1:0 are not 0. Neither has an
effect.

============  ===================================================================
address       region
============  ===================================================================
0x0000-03ff   top registers
0x0400-07ff   performance counters, word 64p + index for port p, 32-bit counters
              that wrap
0x0800-0bff   event log SRAM, 256 entries, read only: a write completes with
              ``apb_pslverr``
0x4000-4fff   port 0 (0x5000 port 1, 0x6000 port 2, 0x7000 port 3)
============  ===================================================================

Section DCC bytes (D1 to D3) are packed two to a word, the first byte in
bits 15:8, and line DCC bytes (D4 to D12) four to a word, the first byte in
bits 31:24. A log entry holds the timestamp in bits 31:16, the port in bits
15:14, the event code in bits 13:8 and the event data in bits 7:0.

The log holds 256 entries. With equal pointers, LOG_STATUS bit 9 tells an
empty log from a full one. An event that finds the log full is dropped and
sets the overflow flag.

Each DCC buffer holds 255 words, because one place stays empty to tell a
full buffer from an empty one. A word that finds its buffer full is dropped,
counted in counter 62 or 63 (one count a byte) and sets the overflow flag.

Within a port region, byte offset 0x000-0x3ff holds the port registers,
0x400-0x7ff the section DCC SRAM (256 words of 16 bits, read as the low
half) and 0x800-0xbff the line DCC SRAM (256 words). ``cfg_addr`` is bits
11:2 of the APB address. Offsets 0xc00 to 0xfff complete with
``apb_pslverr``.

Top registers
~~~~~~~~~~~~~

======  ============  ====  =====================================================
offset  name          type  fields (reset value)
======  ============  ====  =====================================================
0x000   ID            RO    0x4f485031
0x004   PORT_CTRL     RW    3:0 port software reset (0); 7:6 ``port_enable[3:2]``
                            (0), bits 5:4 read as 1
0x008   IRQ_STATUS    W1C   3:0 port defect change; 5:4 APS group change;
                            9:6 BER change; 10 log not empty, set while the
                            log holds an entry, so a write of 1 clears it only
                            once the log is read out; 11 log overflow; 12 BIST
                            finished
0x00c   IRQ_ENABLE    RW    as IRQ_STATUS (0)
0x010   MBIST_CTRL    WO    0 start (acts only while ``mbist_en`` is high)
0x014   MBIST_STATUS  RO    0 done; 1 running; 11:2 tested SRAMs; 21:12 failed
                            SRAMs
0x018   TIMESTAMP     RO    15:0 free-running count of 1,024-cycle units
0x01c   TICK          RW    19:0 APS timer unit in cycles, minus one (0xfffff)
0x020   APS_CFG0      RW    group 0: see the APS section
0x024   APS_CFG1      RW    group 1
0x028   APS_CMD0      RW    group 0 external command
0x02c   APS_CMD1      RW    group 1 external command
0x030   APS_STATUS0   RO    group 0 state
0x034   APS_STATUS1   RO    group 1 state
0x038   APS_TIMER0    RW    15:0 wait-to-restore, 31:24 hold-off, in ticks
0x03c   APS_TIMER1    RW    group 1
0x040   BER_WINDOW    RW    port p at 0x040 + 16p: 15:0 window in frames (8000)
0x044   BER_SF        RW    15:0 SF set threshold (0, off); 31:16 SF clear
                            threshold (0)
0x048   BER_SD        RW    15:0 SD set threshold (0, off); 31:16 SD clear
                            threshold (0)
0x04c   BER_STATUS    RO    0 SF; 1 SD; 21:2 errors in the current window
0x080   LOG_READ      RW    7:0 read pointer (0)
0x084   LOG_STATUS    RO    7:0 write pointer; 8 overflow (W1C); 9 empty
======  ============  ====  =====================================================

Bits outside the listed fields are written as 0 and read back undefined.

SRAM numbers in MBIST_STATUS are 2p for port p's section DCC SRAM, 2p+1 for
its line DCC SRAM, 8 for the counters and 9 for the log. A port reports one
fail flag, so a failing port marks both of its SRAMs as failed, and the port's
BIST register tells which one failed.

Port registers
~~~~~~~~~~~~~~

=======  ============  ====  ====================================================
cfg      name          type  fields (reset value)
addr
=======  ============  ====  ====================================================
0x00     STATUS        RO    0 LOS; 1 LOF; 2 OOF; 3 AIS-L; 4 RDI-L; 5 K valid;
                             12:8 framing offset (the bit, counted from bit
                             31, at which an aligned word starts in a receive
                             word)
0x01     STICKY        W1C   as STATUS bits 4:0, set on any change
0x02     OVERHEAD      RO    7:0 K1; 15:8 K2; 19:16 S1; 31:24 last M1
0x03     CONFIG        RW    0 descrambler on (1); 12:8 lof_set (24);
                             20:16 lof_clear (24)
0x04     DCC_SECTION   RW    7:0 write pointer (RO); 15:8 read pointer
                             (every write sets it); 16 overflow (W1C)
0x05     DCC_LINE      RW    as DCC_SECTION
0x06     BIST          RO    0 done; 1 section SRAM failed; 2 line SRAM failed
0x07     POINTERS      RO    0 any AIS-P; 1 any LOP-P; 2 any LOP-C
0x40-6f  STS1_n        RO    one word per STS-1: 9:0 pointer; 11:10 state (0
                             NORM, 1 AIS-P, 2 LOP-P); 12 concatenation slave
=======  ============  ====  ====================================================

Other port register addresses read 0 and ignore writes.

Requests that meet
------------------

============================  ===================================================
requests                      outcome
============================  ===================================================
DCC capture and register      capture writes first; the read waits one cycle and
read of one DCC SRAM          returns the word as written
counter update and register   the counter SRAM serves fixed slots in 16 cycles:
read or write of one counter  cycles 2p and 2p+1 for port p's update (read, then
                              write), cycles 8 to 15 for register accesses. An
                              access sees every update written in an earlier slot,
                              and a write of 0 clears the counter before the next
                              update.
log write and log read        the log is written in a slot of its own; a read of
                              the entry being written returns the new entry
APB during ``rst_core_n``     never served while the core is in reset. It
                              completes with ``apb_pslverr`` and no effect, or is
                              served once the reset has ended, as given below
APB during ``presetn``        no transfer; ``apb_pready`` is low. A write that the
                              core side had already taken completes in the core,
                              and only its answer is lost
APB to a port in software     completes at once with ``apb_pslverr`` and no effect,
reset or clamped              decided in the top
BIST and functional access    while ``mbist_en`` is high, whether or not a run is
                              going on, DCC capture, counter updates and log
                              writes are dropped, and APB accesses to SRAM
                              windows complete with ``apb_pslverr``
============================  ===================================================

An APB access that meets a core reset is decided by its edge S, the ``pclk``
edge at which the bridge takes it (the edge that ends the setup phase when
the bridge is idle). The core reset counts as released at the second
``clk_core`` edge after ``rst_core_n`` rises.

- If ``rst_core_n`` fell before edge S-2, the core reset at edge S+1
  decides. When it is still asserted there, the access completes at edge S+4
  with ``apb_pslverr`` and no effect. When it was released before S+1, the
  access waits and is served once the reset has ended.
- If ``rst_core_n`` falls after edge S-2 and before the access completes,
  the access completes with ``apb_pslverr`` at the fourth ``pclk`` edge after
  the fall, unless the core has answered it before.

A release within a ``pclk`` cycle of S+1, or a fall within a ``pclk`` cycle
of S-2, may give either outcome. For example, with ``rst_core_n`` low from
three ``pclk`` edges before S and released just after S+1, a write of TICK
completes with ``apb_pslverr`` and TICK keeps 0xfffff.

Resets
------

=============  =========  ===============================================================
reset          minimum    effect of this reset alone
=============  =========  ===============================================================
rst_core_n     4 cycles   every ``clk_core`` register: ports, top registers (clamps
               of         close), APS, BER, counters (the SRAM is then cleared in 256
               clk_core   cycles before updates and reads are served), log pointers, bus
                          pipeline. APB accesses are not served during it
                          (Requests that meet).
presetn        4 cycles   the APB slave and ``irq``. The core side drops a request that it
               of pclk    had not yet taken when the ``pclk`` side was reset, and the
                          holding registers keep their values.
port software  one APB    that port only: its outputs read as signal fail, the top ignores
reset          write      its streams, and APB accesses to it complete with
                          ``apb_pslverr``
=============  =========  ===============================================================

``rst_core_n`` is released through a two-stage synchronizer and a release
register in each region of the top band, so the top's ``clk_core`` registers
leave reset at the third edge after ``rst_core_n`` rises and first change at
the fourth. Each partition has a release register of its own and first
changes at the fifth edge. ``presetn`` is released through a two-stage
synchronizer, and the APB slave first changes at the third ``pclk`` edge.

Memory BIST
-----------

BIST runs only while ``mbist_en`` is high, and starts by a write of 1 to
MBIST_CTRL, which software issues after setting ``port_enable`` for every
powered port. The controller runs March C- on each enabled port's two SRAMs
and on the top's two. A port whose clamp is closed at the start is counted as
done and not failed, and its two SRAMs read as not tested in MBIST_STATUS.
``mbist_done`` rises when every SRAM is tested or skipped; ``mbist_fail`` is
the OR of the failed bits. Production test and four-port cards must read all
ten tested bits set as well as done and not failed.

APS controller
--------------

The controller runs two protection groups, group 0 on ports 0 and 1 and
group 1 on ports 2 and 3. Each group is set up in APS_CFG as 1+1 line
protection or as a node of a two-fibre ring. It takes each port's signal
fail (the port's ``st_sf`` ORed with its BER monitor's SF) and signal degrade
(the BER monitor's SD), and the port's accepted K1/K2. A port whose K bytes
are not valid (``st_k_valid`` low) counts as a failed span, so a port in
reset or clamped is a failed span. The controller drives the selector
outputs and the K1/K2 that each port transmits, and every one of them comes
straight from a register.

With a hold-off time of 0, a signal fail declared at edge t (the edge where
``st_sf`` sets) changes ``sel_switch``, ``sel_bridge``, ``sel_pass`` and the
K bytes at edge t+3, which is inside the 5-cycle limit. In a ring the new
request and the bridge follow in that time, and the switch waits for the far
end's K bytes. A signal degrade and a change of received K bytes act with the
same delay. A command written to APS_CMD changes the outputs four edges after
the edge at which the register file raises ``cmd_write``.

APS registers
~~~~~~~~~~~~~

================  ======  ===========================================================
register          bits    field (reset value)
================  ======  ===========================================================
APS_CFG0/1        0       mode: 0 1+1, 1 two-fibre ring (0)
                  1       1+1 bidirectional (0, unidirectional)
                  2       1+1 revertive (0). A ring always reverts.
                  7:4     ring node ID (0)
                  11:8    ring ID of the west neighbour, on the even port (0)
                  15:12   ring ID of the east neighbour, on the odd port (0)
APS_CMD0/1        2:0     external command, acted on when written: 0 clear, 1 lockout
                          of protection (LP, LP-S), 2 forced switch (FS, FS-R), 3
                          manual switch (MS, MS-R), 4 manual switch to working (1+1
                          only), 5 exercise (EXER, EXER-R). 6 and 7 are rejected.
                  8       ring: span of the command, 0 west, 1 east
APS_TIMER0/1      15:0    wait-to-restore time in ticks (0)
                  31:24   hold-off time in ticks (0), for signal fail and degrade
APS_STATUS0/1     3:0     own request code: in 1+1 the local request, in a ring the
                          highest request for the node's own spans
                  7:4     received request code: in 1+1 K1 bits 1-4 of the
                          protection line, in a ring the highest request for other
                          spans
                  9:8     switch of the odd and even port, as ``sel_switch``
                  11:10   bridge, as ``sel_bridge``
                  12      pass-through, as ``sel_pass``
                  13, 14  ring squelch on the west, east span
                  15      wait-to-restore running
                  18:16   command in effect, coded as in APS_CMD
                  19      ring: span of the last accepted command, 0 after that
                          command is dropped or the mode changes; 0 in 1+1
                  20      the last command written was rejected, until the next
                          accepted command or a write that changes APS_CFG bits 2:0
                  21      1+1 mode mismatch: bidirectional here, unidirectional at
                          the far end
                  22      1+1 channel mismatch: received K2 bits 1-4 differ from the
                          channel sent in K1
                  23      K-byte error: a K1 code or channel that this mode never
                          sends, or in 1+1 a received K2 with bit 5 set
================  ======  ===========================================================

A tick is one period of the TICK register. A fail or degrade is acted on at
the N-th tick after it rises, N being the hold-off time, so after between N-1
and N tick periods, and it is dropped as soon as it clears. Wait-to-restore
ends between T-1 and T tick periods after it starts, T being its time, plus
two cycles. A write that changes bits 2:0 of APS_CFG clears the command in
effect and any wait-to-restore. Status bits 21 to 23 follow the received
bytes cycle by cycle, so software must see them persist before it reports a
failure of the protocol. IRQ_STATUS bit 4+g is set whenever group g's
selector outputs or status word change.

A command is accepted when it is a clear, when it repeats the command in
effect, or when it outranks every request the group serves (in a ring, every
request the node sees). Otherwise it is rejected and status bit 20 is set,
until the next accepted command or a write that changes APS_CFG bits 2:0.
Of equal priorities the request for channel 1 ranks higher, so in 1+1 a
manual switch replaces a manual switch to working, local or far, and a manual
switch to working is rejected while a manual switch is served. A forced
switch and a lockout stay until cleared. A clear (APS_CMD 0) leaves a running
wait-to-restore alone. A manual switch or exercise is dropped when a higher
request is served (in a ring, seen), also one that was still in flight from
the far end when it was written.

Selector outputs
~~~~~~~~~~~~~~~~

================  =========================================  ==========================================
output            1+1 group                                  ring group
================  =========================================  ==========================================
sel_switch[2g]    traffic taken from the protection line     traffic of the west span taken from the
                                                             protection channels that arrive from the
                                                             east (ring switch)
sel_switch[2g+1]  0                                          as above for the east span
sel_bridge[2g]    1, the working line is bridged for good    traffic for the west span bridged onto the
                                                             protection channels to the east (ring
                                                             bridge)
sel_bridge[2g+1]  0                                          as above for the east span
sel_pass[g]       0                                          full pass-through of the protection
                                                             channels and K bytes
sel_k1, sel_k2    the same bytes on both ports               each port its own span's bytes
================  =========================================  ==========================================

While ``rst_core_n`` is asserted every output is 0. At the fourth
``clk_core`` edge after its release, with the ports still in reset, each group is a unidirectional,
non-revertive 1+1 group with both lines failed: ``sel_bridge`` is 0101,
``sel_switch`` 0000, and every port sends K1 = 0xc0 and K2 = 0x04.

1+1 line protection
~~~~~~~~~~~~~~~~~~~

The even port is the working line and the odd port the protection line,
which carries the protocol. The local request is the highest of the table
below. A bidirectional group compares it with the far end's request from the
protection line's K1 (a reverse request counts as no request), sends its own
request when that is higher or equal, and otherwise sends a reverse request
with the far end's channel. Of two equal priorities the request for channel 1
wins. The selector takes the protection line when the served request, local or
far, asks for channel 1 and is FS, SF, SD, MS, WTR or DNR. A unidirectional
group serves its local request alone. A bidirectional group that receives the
unidirectional mode in K2 works unidirectionally and sets status bit 21.

========================  ===========  ===========================================
request                   K1 sent      when
========================  ===========  ===========================================
lockout of protection     0xf0         LP command
signal fail, protection   0xc0         odd port failed
forced switch             0xe1         FS command
signal fail, working      0xc1         even port failed
signal degrade, prot.     0xa0         odd port degraded
signal degrade, working   0xa1         even port degraded
manual switch             0x81, 0x80   MS command, to protection or to working
wait-to-restore           0x61         revertive, after our own SF or SD of the
                                       working line clears while it is served
exercise                  0x41         EXER command
reverse request           0x20, 0x21   with the far end's channel
do not revert             0x11         non-revertive, on the protection line
no request                0x00
========================  ===========  ===========================================

The table is in order of priority. K2 carries the channel of the received K1
in bits 1-4, 0 in bit 5 and the mode in bits 6-8 (101 bidirectional, 100
unidirectional), so the bridge confirmation always matches the request
received. While the protection line's ``st_k_valid`` is low, or its BER
monitor declares SF, its K1 counts as no request, and K2 returns channel 0.

Received K1 that 1+1 never sends is served as follows, and flagged in status
bit 23:

- A channel above 1 or a reserved code counts as no request.
- LP, FS, WTR, EXER, DNR and NR are served on their own channel (as in the
  table above), whatever channel came with them.
- SF and SD with the high-priority codes (1101, 1011) are served as SF and SD.

Wait-to-restore is not started when the far end holds a request above signal
fail of the working line, and it stops when the selector leaves the
protection line or a higher local request appears.

Two-fibre ring
~~~~~~~~~~~~~~

The even port is the west span and the odd port the east span. Every span
carries its own K bytes: K1 bits 1-4 the request, bits 5-8 the destination
node ID, K2 bits 1-4 the source node ID, bit 5 the path (0 short, 1 long) and
bits 6-8 the status (000 idle, 001 bridged, 010 bridged and switched).

==========  =======  ==================================================
request     code     bridges
==========  =======  ==================================================
LP-S        1111     no
FS-R        1101     yes
SF-R        1011     yes
SD-R        1000     yes
MS-R        0110     yes
WTR         0101     yes
EXER-R      0011     no
RR-R        0001     reply on the short path
NR          0000
==========  =======  ==================================================

Codes are in order of priority. The span codes of four-fibre rings are never
sent, and a received one is ignored and flagged in status bit 23.

The node works out its state from these rules every cycle:

1. The local request of a span is the highest of the command for that span,
   SF-R for a failed span, SD-R for a degraded one, and WTR while its
   wait-to-restore runs.
2. Short-path bytes count only when their destination is this node and their
   source is the neighbour on that span. Long-path bytes whose source is this
   node are ignored.
3. The request of a span is the highest of its local request, the
   neighbour's short-path request and, only while this node's receive side of
   that span has failed, a long-path request addressed to this node that
   arrives on the other span.
4. Long-path requests addressed to other nodes are requests for other spans.
   When the highest of them is above the highest request for our own spans
   the node goes into full pass-through, unless the two coexist. Equal codes
   coexist, and FS-R coexists with SF-R.
5. Otherwise the node serves each span whose request coexists with its
   highest. It bridges at once for a bridging request, and it switches when
   the long-path bytes on the other span carry a bridging code with status
   bridged, or bridged and switched. It squelches when the source of those
   bytes is not the neighbour on the served span.
6. Wait-to-restore of a span starts when its SF or SD clears while it is
   switched, and stops when a higher local request appears or the bridge is
   dropped.

================  ===============================  ================================
state             span of the request              other span
================  ===============================  ================================
idle              NR to the neighbour, short       NR to the neighbour, short path,
                  path, idle                       idle
serving one span  its request, or RR-R when the    the same request to the same
                  request is the neighbour's,      neighbour, long path, same
                  short path, status of the span   status
serving both      each span its own short-path     (both spans are served)
spans             bytes
================  ===============================  ================================

On the long path a node sends the highest request that it knows from its own
conditions and from the neighbour's short path, and never one that it knows
only from the far end's long path, to avoid sending the far end's request
back to it. In pass-through each side sends the bytes received on the other
side. When the other side has failed, or sends back the node's own long-path
bytes, the node sends its own request for that side on the long path
instead, so that no bytes circulate round a ring of pass-through nodes.

Squelching itself is done by the cross-connect from its own ring map: status
bits 13 and 14 tell it when the node's switch takes traffic bridged by a node
other than the neighbour on the failed span.

For example, in a ring of four nodes with IDs 3, 7, 11 and 14, a failure of
the span between 7 and 11 makes node 7 send 0xbb on its east span (SF-R to
11) and 0xbb with K2 0x79 on its west span (source 7, long path, bridged).
Nodes 3 and 14 pass it through, node 11 answers in the same way, and both
ends switch when the other end's long-path bytes arrive. When the span
recovers both ends run wait-to-restore and return to idle together.

Commands and requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  =================================================
requests                           outcome
=================================  =================================================
equal 1+1 priorities at both ends  the request for channel 1 is served at both
                                   ends; a manual switch to working against a
                                   manual switch to protection is dropped
command written while a request    rejected, status bit 20
it does not outrank is served
manual switch or exercise and a    the command is dropped, even when the request
higher far-end request             turns out to have been stale
two ring requests that coexist     both spans are switched; the ring is segmented
                                   and the switching nodes squelch
a lower ring request and a higher  the lower node passes the higher request
one for another span               through, and takes its own back afterwards
a lockout that cannot reach a      the node keeps its bridge and the locked-out
node bridging towards it           neighbour does not bridge back; this happens
                                   only when no K bytes can reach that node from
                                   the neighbour, directly or round the ring
=================================  =================================================

BER monitor
-----------

Each port has a B2 bit error rate monitor in the top. It adds the
``st_b2_errors`` of every frame that the port reports with ``st_frame`` into
a window count, and compares that count with a set and a clear threshold for
signal fail (SF) and for signal degrade (SD). Both defects share the window.
The monitor's SF is ORed with the port's ``st_sf`` at the APS controller's
signal fail input, and its SD is the controller's signal degrade input. A port
in reset or clamped reports no frames, so its count stands still.

Port ``p`` has its four registers at these offsets plus 16p.

==========  ======  ====  ====================================================
register    offset  type  fields (reset value)
==========  ======  ====  ====================================================
BER_WINDOW  0x040   RW    15:0 window length in frames (8000); 0 means 65,536
BER_SF      0x044   RW    15:0 SF set threshold (0, off); 31:16 SF clear
                          threshold (0)
BER_SD      0x048   RW    15:0 SD set threshold (0, off); 31:16 SD clear
                          threshold (0)
BER_STATUS  0x04c   RO    0 SF; 1 SD; 21:2 errors counted in the current
                          window
==========  ======  ====  ====================================================

The rules are the same for SF and SD, each with its own thresholds.

============  ================================================================
item          rule
============  ================================================================
count         every frame adds its ``st_b2_errors`` (0 to 384) to the window
              count, which saturates at 1,048,575
window        a window ends with its BER_WINDOW-th frame, and the count then
              restarts from 0. The first window starts at reset, and a write
              of BER_WINDOW clears the count and starts a new window. Writes
              of BER_SF and BER_SD leave the window running.
declare       the defect is set as soon as the count reaches the set
              threshold, at any frame of the window. A set threshold written
              at or below the window's count sets the defect at the write.
clear         at the end of a window whose count stayed below the clear
              threshold, the defect is cleared. A clear threshold of 0 stands
              for the set threshold.
off           a set threshold of 0 holds the defect clear
timing        counting the edge at which the partition's ``st_frame`` rises as
              edge e, a declaration or clear caused by that frame shows in
              BER_STATUS by edge e+5 and at the APS controller's input by
              edge e+6
interrupt     IRQ_STATUS bit 6+p is set when SF or SD of port ``p`` changes
============  ================================================================

The clear threshold should be at or below the set threshold. For example,
with BER_WINDOW = 80 (10 ms), BER_SF = 0x00c80320 declares SF when a window
reaches 800 errors and clears it after a window of fewer than 200.
