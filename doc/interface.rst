.. ============================================================================
.. interface.rst : TDIC ports, registers and ordering rules
.. ============================================================================

=====================================
TDIC Interface: Ports and Registers
=====================================

1. Ports
========

TDIC has four interfaces: two branch inputs on the west edge, the combined output on the east edge,
the AHB-Lite register slave in the north channel, and the test port in the south channel. Every input
is driven by a sg13g2_buf_4 and every output drives 20 fF.

1.1 Branch inputs
-----------------

Branch 0 uses the south half of the west edge and branch 1 the north half. The ports of branch 0 are
listed below, and branch 1 has the same ports with the prefix ``br1_``.

.. table:: Branch 0 ports

   ===============  =====  =====  ========  =====================================================
   Port             Dir    Bits   Clock     Function
   ===============  =====  =====  ========  =====================================================
   br0_valid        in     1      CLK_FR    beat offered
   br0_ready        out    1      CLK_FR    beat taken at this edge if br0_valid is high
   br0_data         in     64     CLK_FR    four cells, cell k in bits [16k+15:16k]
   br0_symbol       in     8      CLK_FR    symbol tag, 0 to 203
   br0_class        in     7      CLK_FR    delay class, 0 to 95
   ===============  =====  =====  ========  =====================================================

A beat is transferred at a rising edge of CLK_FR where both valid and ready are high. The source must
hold valid, data, symbol and class until the beat is transferred. Ready is driven by a CLK_FR register
at the port. It is high only in a CLK_FR cycle that ends with a core clock edge, and only when the input
buffer can take a beat, so at half rate it is never high in two consecutive CLK_FR cycles. Ready may fall
while valid is high, and a source may drop valid at any time before the transfer. A source may offer a
beat in every cycle, and ready paces it.

Input delays are 4.5 ns and the output delay of ready is 5.6 ns, both against CLK_FR, at both rates.

1.2 Combined output
-------------------

The output has no ready. The downstream demapper takes each combined beat as it comes and relies on
the latency bound of the TDIC Specification, section 6, rather than on a fixed latency.

.. table:: Output ports

   ===============  =====  =====  ========  =====================================================
   Port             Dir    Bits   Clock     Function
   ===============  =====  =====  ========  =====================================================
   out_valid        out    1      CLK_FR    a combined beat is present in this CLK_FR cycle
   out_data         out    64     core      four combined cells (Mode 2: cells 2 and 3 zero)
   out_symbol       out    8      core      tag of the symbol whose pair completed
   out_class        out    7      core      delay class
   out_phase        out    1      CLK_FR    high in a CLK_FR cycle that ends with a core edge
   ===============  =====  =====  ========  =====================================================

The demapper samples ``out_data``, ``out_symbol`` and ``out_class`` at the CLK_FR edge at the end of a
cycle with ``out_valid`` high. Each combined beat is presented in exactly one such cycle. At full rate
``out_phase`` is high in every cycle except while the rate switch runs. At half rate it is high in every
other cycle. All output delays are 5.6 ns against CLK_FR.

1.3 AHB-Lite
------------

The slave follows AHB-Lite with 32-bit data and a 12-bit address. The ports are listed below.

.. table:: AHB-Lite ports

   ================  =====  =====  ========================================================
   Port              Dir    Bits   Function
   ================  =====  =====  ========================================================
   ahb_hsel          in     1      slave select
   ahb_haddr         in     12     byte address
   ahb_htrans        in     2      transfer type (NONSEQ and SEQ start a transfer)
   ahb_hwrite        in     1      write
   ahb_hsize         in     3      byte, halfword or word
   ahb_hwdata        in     32     write data, in the data phase
   ahb_hready        in     1      previous transfer complete
   ahb_hreadyout     out    1      this slave's transfer complete
   ahb_hresp         out    1      response: OKAY (0), or ERROR (1) from release 1.1, section 1.3.1
   ahb_hrdata        out    32     read data, in the data phase
   ahb_irq           out    1      interrupt, level, high while any enabled status bit is set
   ================  =====  =====  ========================================================

In release 1.0 every transfer completes with OKAY and zero wait states. Byte and halfword writes change
only the addressed bytes. Reads of undefined addresses return zero and writes to them are ignored. Input
and output delays are 9.0 ns against HCLK, for ``ahb_hresp`` too.

A transfer is sampled at an HCLK edge where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY are never sampled and complete with OKAY and zero wait states. The interconnect must return
``ahb_hreadyout`` as ``ahb_hready`` while the block's data phase lasts, as AHB-Lite requires.

1.3.1 ERROR response (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 answers every access that the block can't serve with the two-cycle AHB-Lite ERROR response.
The cases are listed below, with release 1.0's answer beside them.

.. table:: Transfers and their response

   ==========================================  ============================  ==============================
   Transfer                                    Release 1.0                   Release 1.1
   ==========================================  ============================  ==============================
   read or write of offset 0x020 to 0xFFC      OKAY, zero wait states; a     ERROR; a read returns zero, a
   (no register), any size                     read returns zero, a write    write is ignored
                                               is ignored
   write of ID, STATUS, MON0 or MON1,          OKAY, zero wait states; the   ERROR; the write is ignored
   any size                                    write is ignored
   every other read or write                   OKAY, zero wait states        unchanged
   IDLE and BUSY                               OKAY, zero wait states        unchanged
   ==========================================  ============================  ==============================

The size and the byte address bits [1:0] play no part in the decision. The two cycles of an ERROR
response are given below. Cycle 1 is the first HCLK cycle of the data phase.

.. table:: ERROR response cycles

   =====  ===============  ==========  ==========  ============================================
   Cycle  ahb_hreadyout    ahb_hresp   ahb_hrdata  Bus
   =====  ===============  ==========  ==========  ============================================
   1      0                1           zero        the address phase on the bus is not sampled;
                                                   the master may change it, to IDLE for example
   2      1                1           zero        the address phase on the bus is sampled
   =====  ===============  ==========  ==========  ============================================

No register changes in an ERROR response, and no interrupt status bit is cleared. A transfer sampled
in cycle 2 is served as any other, so an ERROR response can follow another at once. A master that turns
its next transfer to IDLE in cycle 1 gets that IDLE sampled in cycle 2. After an ERROR response the read
data of the block stays zero until the next transfer is sampled.

``hresetn`` is the AHB-Lite bus reset, which resets the master too. An ERROR response that ``hresetn``
cuts short is abandoned with the master's transfer: ``ahb_hreadyout`` and ``ahb_hresp`` go low at once,
and the block then holds ``ahb_hreadyout`` low until the HCLK domain leaves reset (section 3). A master
that is not reset would see an OKAY wait state after the first ERROR cycle, which AHB-Lite forbids, so
``hresetn`` must not be asserted while a transfer to the block is in progress unless the master is reset
with it. After the release the first transfer is accepted as after any reset and answered as the table
of transfers gives.

1.4 Clocks, resets and test
---------------------------

The remaining ports are listed below.

.. table:: Clock, reset and test ports

   ===============  =====  =====  ===========================================================
   Port             Dir    Bits   Function
   ===============  =====  =====  ===========================================================
   clk_fr           in     1      core clock, 89.40 MHz
   hclk             in     1      fabric clock, 50 MHz, asynchronous to clk_fr
   core_rst_n       in     1      core reset, active low, asynchronous assertion
   hresetn          in     1      register file reset, active low, asynchronous assertion
   scan_clk         in     1      shift clock, 25 MHz
   scan_mode        in     1      test mode, static
   scan_en          in     1      shift enable
   scan_in          in     8      chain inputs
   scan_out         out    8      chain outputs
   ===============  =====  =====  ===========================================================

The test ports have input and output delays of 40% of the SCAN_CLK period.

2. Registers
============

The registers are 32 bits wide and word aligned. They are listed below.

.. table:: Register map

   =======  ============  ======  ===========  ======================================================
   Offset   Name          Access  Reset        Content
   =======  ============  ======  ===========  ======================================================
   0x000    ID            RO      0x7D1C0102   block identification and revision (1.0: 0x7D1C0100,
                                                 1.1 to 1.3: 0x7D1C0101)
   0x004    CTRL          RW      0x00000000   enable, branch mode, OFDM mode, interleave, rate
   0x008    HOLD          RW      0x000006E0   hold time
   0x00C    STATUS        RO      0x00000000   core state
   0x010    IRQ_STATUS    RW1C    0x00000000   interrupt events
   0x014    IRQ_ENABLE    RW      0x00000000   interrupt enables
   0x018    MON0          RO      0x00000000   CSI monitor of branch 0
   0x01C    MON1          RO      0x00000000   CSI monitor of branch 1
   =======  ============  ======  ===========  ======================================================

The fields of each register are given below. Bits that are not listed read zero. MINOR counts
revisions of the register interface, so releases 1.2 and 1.3, which change no register, keep 0x01, and
release 1.3.1, which adds IRQ_STATUS and IRQ_ENABLE bits 7 and 8, reads 0x02. The SoC's own revision
register tells the silicon apart.

.. table:: Register fields

   ============  =======  ============  =================================================================
   Register      Bits     Field         Meaning
   ============  =======  ============  =================================================================
   ID            31:16    BLOCK         0x7D1C, the block's code
   ID            15:8     MAJOR         0x01, major revision. From release 1.3 it is set by tie cells
                                        and can be changed in metal (TDIC Specification, section 17.3)
   ID            7:0      MINOR         0x02 from release 1.3.1, 0x01 in releases 1.1 to 1.3, 0x00 in
                                        release 1.0. From release 1.3 it is set by tie cells and can be
                                        changed in metal, as MAJOR
   CTRL          0        ENABLE        1 runs the core with the configuration below
   CTRL          1        DIVERSITY     1 combines both branches, 0 uses one branch
   CTRL          2        BRANCH_SEL    the branch used when DIVERSITY is 0
   CTRL          3        MODE2         1 for Mode 2 (two cells per beat), 0 for Mode 3
   CTRL          7:4      ILEN          interleave length I
   CTRL          8        RATE_HALF     1 requests the half-rate core clock
   HOLD          15:0     HOLD          hold time in units of 64 core cycles (0 means 65,536 units)
   STATUS        0        ACTIVE        the core runs with a valid configuration, the bank clear included
   STATUS        1        CLEARING      the bank clear is in progress
   STATUS        2        RATE_IS_HALF  the core clock is at half rate
   STATUS        3        LOST0         branch 0 is marked lost
   STATUS        4        LOST1         branch 1 is marked lost
   STATUS        5        CFG_ERR       the configuration was rejected (cleared with ENABLE)
   IRQ_STATUS    0        CFG_ERR       set when STATUS.CFG_ERR rises
   IRQ_STATUS    1        LOST0         set when branch 0 is marked lost
   IRQ_STATUS    2        LOST1         set when branch 1 is marked lost
   IRQ_STATUS    3        SKIP0         branch 0 skipped a symbol of a class (erased fill)
   IRQ_STATUS    4        SKIP1         the same for branch 1
   IRQ_STATUS    5        TAG_ERR0      branch 0 sent a beat with a tag or class out of range or order
   IRQ_STATUS    6        TAG_ERR1      the same for branch 1
   IRQ_STATUS    7        MON0          set when MON0 takes a value (release 1.3.1)
   IRQ_STATUS    8        MON1          set when MON1 takes a value (release 1.3.1)
   IRQ_ENABLE    8:0      (same bits)   1 lets the bit drive ``ahb_irq`` (bits 8:7 from release 1.3.1)
   MON0, MON1    7:0      MEAN          mean CSI of the last complete symbol, unsigned 4.4, truncated
   MON0, MON1    15:8     SYMBOL        tag of that symbol
   MON0, MON1    25:16    COUNT         cells counted in that symbol
   ============  =======  ============  =================================================================

The core reports its status as levels, which are cleared by a core reset. CFG_ERR is cleared when
ENABLE is cleared. LOST0, LOST1 and the levels behind SKIP and TAG_ERR are cleared when pairing starts
at the end of the bank clear, so a loss of the previous enable still reads in STATUS during the clear. IRQ_STATUS
bits 0 to 6 are set on the rising edge of the synchronized level. The synchronizers restart from zero
at hresetn, so a level that is still set sets its bit again after an hresetn alone. Every IRQ_STATUS bit is cleared by
writing 1 to it with the byte strobe of its byte lane (lane 0 for bits 0 to 7, lane 1 for bit 8), and a
set in the same cycle as its clear wins. IRQ_ENABLE bits 0 to 7 are written with lane 0 and bit 8 with
lane 1. ``ahb_irq`` is a register, high while any bit of IRQ_STATUS and IRQ_ENABLE is
set in both, so it follows a set or a clear one HCLK cycle later. hresetn clears it at once. After
ENABLE is cleared, ACTIVE reads 1 until the last combined beat has left, within the HCLK edges given in
the TDIC Specification, section 4.7.

MON0 and MON1 take the monitor's result whenever its result toggle differs from the register file's
copy of the toggle. A core reset clears the monitor's result and toggle, and an HCLK reset clears MON0,
MON1 and the copy. A reset of one domain alone therefore counts as a new result when the monitor has
published an odd number of results since the last core reset. The outcomes are listed below, and each
holds from the eighth HCLK cycle after the reset pulse until the next result is published.

From release 1.3.1, IRQ_STATUS bit 7 (MON0) and bit 8 (MON1) are set in the HCLK cycle in which MON0
or MON1 takes a value, that is, on the edge on which the register file's copy of the monitor's toggle
changes and the 26 result bits are loaded. A read that finds the bit set therefore finds the new
result in MONn. A second result before software has read the first is not flagged apart: the bit stays
set and MONn holds the newer result. Every case of the table below in which MONn takes a value also
sets its IRQ_STATUS bit, including those in which MONn reads zero or the last result again; software
tells such a case by a COUNT of zero or an unchanged SYMBOL. An HCLK reset clears both bits.

.. table:: MON0 and MON1 after a reset of one domain

   ================  =================================  ===========================================
   Reset             Results since the last core reset  MON0 and MON1 read
   ================  =================================  ===========================================
   core_rst_n alone  even                               the last result, unchanged; IRQ_STATUS bit
                                                        7 or 8 not set by the reset
   core_rst_n alone  odd                                zero, taken as a value: IRQ_STATUS bit 7
                                                        or 8 set (release 1.3.1)
   hresetn alone     even                               zero, the reset value; IRQ_STATUS bits 7
                                                        and 8 cleared by the reset and not set
   hresetn alone     odd                                the last result, taken again after the
                                                        HCLK domain has left reset: IRQ_STATUS bit
                                                        7 or 8 cleared by the reset, then set when
                                                        the result is taken (release 1.3.1)
   ================  =================================  ===========================================

The configuration fields (DIVERSITY, BRANCH_SEL, MODE2, ILEN and HOLD) are copied into a held copy
once, at the HCLK edge at which the enable request rises. That is the first edge at which ENABLE is
set, ACTIVE reads 0 and 16 HCLK cycles have passed since the HCLK domain left reset or since the
request last fell. CTRL and HOLD writes before that edge are taken into the copy whole, and a core
reset keeps it. The core takes the held copy after it has synchronized the request. A request of one
HCLK cycle may be missed by the core at half rate. ENABLE must stay set until STATUS shows ACTIVE or
CFG_ERR. A shorter pulse may or may not act, and the block ends disabled either way. RATE_HALF crosses
on its own, at any time.

3. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or resource is given below.

.. table:: Ordering rules

   ====================================================  ==============================================================
   Case                                                  Outcome
   ====================================================  ==============================================================
   both branches present the same class in one cycle     both are written in that cycle; a pair of one symbol makes
                                                         exactly one read and leaves the lead unchanged
   both branches would make a read in one cycle          branch 0 goes first, and branch 1 takes the next read slot
   (different classes)                                   ahead of branch 0, one cycle after the refused slot or two
                                                         with LANES below 4
   a read and a write on one bank in one cycle           the read goes first, the write waits in its queue
   a read of a word still in the write queue or          the read takes the pending word (matched by bank and row),
   arriving at the arbiter                               never the stale bank content
   an AHB transfer while hresetn is low or in the        ``ahb_hreadyout`` is low until the HCLK domain leaves reset,
   two HCLK cycles of its release                        so no transfer is accepted; the first one after it completes
                                                         normally
   an AHB transfer sampled in the second cycle of an     served as any other, so ERROR responses can follow each other
   ERROR response (release 1.1)                          at once
   hresetn in either cycle of an ERROR response          the response is abandoned with the master's transfer; no
   (release 1.1)                                         register changes, and the first transfer after the release is
                                                         answered as section 1.3.1 gives
   an ERROR read right after a CTRL, HOLD or             ERROR with zero read data; the register write completes, and
   IRQ_ENABLE write (release 1.1)                        its register takes the value
   an AHB access while core_rst_n is low                 completes normally; STATUS reads the core as inactive
   a beat offered while core_rst_n is low, during the    not taken: ready is low; with ENABLE set at the release, ready
   bank clear, or in the first cycle after the release   first rises after the edge count in the TDIC Specification,
                                                         section 11
   a rate switch during a branch or output handshake     ready and ``out_valid`` are low while the switch runs; a beat
                                                         is taken only on an edge that is a core edge; no beat is lost
                                                         or presented twice
   a CTRL or HOLD write while ENABLE is set, after the   the register changes, the core keeps its copy until it is
   edge at which the enable request rises                disabled and enabled again; RATE_HALF takes effect at once
   ENABLE cleared and set again before the disable       the new enable waits until ACTIVE has fallen, then takes the
   completes                                             configuration written last
   a write of 1 to an IRQ_STATUS bit in the cycle in     the bit stays set (the event wins)
   which its event occurs
   a write of 1 to IRQ_STATUS bit 7 or 8 in the cycle    the bit stays set, and MONn holds the new result
   in which MON0 or MON1 takes a value (release 1.3.1)
   a write to IRQ_STATUS or IRQ_ENABLE without the       bits of the other byte lane are unchanged: bit 8
   strobe of a bit's byte lane (release 1.3.1)           ignores a write of byte lane 0 alone, and bits
                                                         0 to 7 a write of byte lane 1 alone
   ====================================================  ==============================================================
