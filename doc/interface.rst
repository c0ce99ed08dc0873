PATNA-SFE interface
===================

This manual gives what is seen at the ports and registers of ``patna_sfe``. It is the reference for the testbench and its model, so every rule that a check needs is stated here once. Timing budgets and clocking are in the specification. Releases 2.1, 3.0 and 3.1 behave the same at every port and register, at either speed grade. Earlier releases differ only in the ID register, in DOWNGRADED and in writes to the counters (Registers, Releases).

Ports
-----

All streams follow AXI4-Stream. A beat transfers on a rising edge of the stream's clock at which tvalid and tready are both high. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     - 
     - southwest
     - core clock, 1.0 GHz, or 1.25 GHz in the faster speed grade
   * - rst_core_n
     - in
     - 1
     - async
     - southwest
     - core reset, active low
   * - eq_iq_tdata
     - in
     - 128
     - clk_core
     - north
     - antenna IQ of one RE
   * - eq_iq_tvalid, eq_iq_tlast
     - in
     - 1 each
     - clk_core
     - north
     - 
   * - eq_iq_tuser
     - in
     - 30
     - clk_core
     - north
     - PRB tag
   * - eq_iq_tready
     - out
     - 1
     - clk_core
     - north
     - 
   * - eq_sym_tdata
     - in
     - 64
     - clk_core
     - north
     - equalized symbols of one RE
   * - eq_sym_tvalid, _tlast, _tuser, _tready
     - 
     - 
     - clk_core
     - north
     - as for eq_iq
   * - eq_gn_tdata
     - in
     - 64
     - clk_core
     - north
     - gain and noise of one RE
   * - eq_gn_tvalid, _tlast, _tuser, _tready
     - 
     - 
     - clk_core
     - north
     - as for eq_iq
   * - llr_clk
     - out
     - 1
     - 
     - west
     - forwarded clk_div4, a quarter of clk_core (250 or 312.5 MHz)
   * - llr_tdata
     - in
     - 512
     - llr_clk
     - west
     - 64 LLRs
   * - llr_tvalid, llr_tlast
     - in
     - 1 each
     - llr_clk
     - west
     - 
   * - llr_tuser
     - in
     - 30
     - llr_clk
     - west
     - PRB tag
   * - llr_tready
     - out
     - 1
     - llr_clk
     - west
     - 
   * - mac_clk
     - out
     - 1
     - 
     - east
     - forwarded clk_div2, half of clk_core (500 or 625 MHz)
   * - mac_tdata
     - out
     - 256
     - mac_clk
     - east
     - packet word
   * - mac_tvalid, mac_tlast
     - out
     - 1 each
     - mac_clk
     - east
     - 
   * - mac_tuser
     - out
     - 1
     - mac_clk
     - east
     - aborted-packet flag
   * - mac_tready
     - in
     - 1
     - mac_clk
     - east
     - 
   * - pclk
     - in
     - 1
     - 
     - south
     - APB clock, 100 MHz, asynchronous
   * - presetn
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - south
     - 
   * - apb_paddr
     - in
     - 12
     - pclk
     - south
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - south
     - 
   * - apb_prdata
     - out
     - 32
     - pclk
     - south
     - 
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - south
     - 
   * - scan_clk
     - in
     - 1
     - 
     - south
     - scan shift clock, 100 MHz
   * - scan_mode, scan_en
     - in
     - 1 each
     - static
     - south
     - test mode, shift enable
   * - scan_in
     - in
     - 16
     - scan_clk
     - south
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - south
     - chain outputs

In functional operation scan_mode and scan_en are low. pclk may stop while no access is in progress. scan_clk is ignored while scan_mode is low. mac_clk and llr_clk are forwarded with the data of their interfaces, so mac_* and llr_* change on, and are sampled at, the rising edges of those outputs.

PRB tag
-------

The three equalizer streams and the LLR stream carry the same 30-bit tag in tuser. It is constant over the beats of one PRB.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 2:0
     - carrier
     - 0 to 7
   * - 6:3
     - symbol
     - 0 to 13
   * - 15:7
     - PRB
     - 0 to 272
   * - 21:16
     - user
     - 0 to 63
   * - 29:22
     - sequence
     - 0 to 255, wrapping

The sequence number counts PRBs in the order in which the equalizer sends them, one step per PRB over all carriers, symbols and users, and wraps from 255 to 0. The block orders two PRBs by the modular difference of their sequence numbers: a is newer than b when (a - b) mod 256 lies in 1 to 127, and older when it lies in 129 to 255. The producer must never have more than 127 PRBs between two that the block compares, which holds by a wide margin because the block keeps at most a few PRBs in flight.

Equalizer streams
-----------------

A PRB is 12 beats (RE 0 to 11) on each of the three streams, with tlast on RE 11 only. Samples are two's complement.

.. list-table::
   :header-rows: 1

   * - stream
     - bits
     - content
   * - eq_iq_tdata
     - 32a+15:32a, 32a+31:32a+16
     - I and Q of antenna a (0 to 3), 16 bits each
   * - eq_sym_tdata
     - 32l+15:32l, 32l+31:32l+16
     - I and Q of layer l (0 or 1), 16 bits each
   * - eq_gn_tdata
     - 31:0, 63:32
     - post-combining gain and noise-plus-interference, unsigned

Each stream has its own tready. A stream may present beats at any time and with any gaps. The block joins one RE from each stream in order and processes the PRB when it has taken all 12 REs of all three.

A PRB is malformed when tlast comes on another beat than the twelfth, when tuser changes inside the PRB, or when the three streams disagree on tuser or tlast for the same RE. A malformed PRB is dropped without touching user state or credit, and MALFORMED counts the error once.

After an error the block realigns the streams. The beat at which the error was seen is removed from all three streams, and every stream whose removed beat did not carry tlast is then drained through its own next tlast. Next, while the three heads differ in sequence number, every stream whose head is older than another head is drained through its next tlast. The join starts again when the three heads have one sequence number, and treats them as RE 0 of a PRB. The PRBs drained while realigning are not counted in MALFORMED. A stream that slipped by one beat costs one PRB, and a core reset that left one stream a PRB ahead of the others costs at most the PRB cut by the reset and the one after it.

The join counts REs from the first beat after a reset or a realignment, so a stream that resumes inside a PRB after a reset is taken as starting one, and the error at its early or missing tlast realigns it.

LLR stream
----------

An LLR PRB is three beats on llr_tdata, with tlast on the third. Beat b carries LLRs 64b to 64b+63 of the PRB, LLR j of the beat at bits 8j+7:8j as a signed 8-bit value. tuser holds the tag of the equalizer PRB that the LLRs belong to. An LLR PRB whose framing is wrong (tlast on another beat than the third, tuser changing) is discarded and counted in LLR_STALE.

Each LLR is saturated to 4 bits on entry: values above 7 become 7, values below -8 become -8.

Processing of a PRB
-------------------

SINR
^^^^

For each PRB the block sums the 12 gains into G and the 12 noise values into N (36 bits each). The log function L(x) of an unsigned x is 0 for x = 0, and otherwise 16p + f, where p is the position of the leading one of x and f the four bits below it (missing bits read 0). The PRB's SINR is S = L(G) - L(N), a signed number in units of 1/16 of a binary logarithm (0.188 dB).

Average and decision
^^^^^^^^^^^^^^^^^^^^

Each user has a state word with its average SINR A (12-bit signed), its last mode M (2 bits) and its credit C (14-bit unsigned, in packet words). For the PRB of user u:

1. A' = A + ((S - A) >>> k), with k = AVERAGE.shift and an arithmetic shift that rounds toward minus infinity.
2. The wanted mode is IQ when A' < THRESHOLD.low, symbols when THRESHOLD.low <= A' < THRESHOLD.high, and LLR when A' >= THRESHOLD.high (signed comparisons). With THRESHOLD.low above THRESHOLD.high a value can meet both the IQ and the LLR rule, and where both hold, IQ is wanted.
3. The cost of a mode is its packet length in words: IQ 5, symbols 3, LLR 4. The mode is the wanted one if C covers its cost, else symbols if C >= 3, else none.
4. C' = C - cost(mode), plus a pending grant for user u (see Credit), limited to 16383.
5. The state word becomes (A', mode, C').

A PRB with mode none sends no packet and is counted in NONE. The others send one packet each, counted in FORWARDED_IQ, FORWARDED_SYM or FORWARDED_LLR by the kind of payload actually sent. The count is taken when the packer starts the packet (for an LLR decision, when its LLRs are matched or its wait for them ends), before the MAC takes it, so a count can lead the port while mac_tready is low.

A PRB is downgraded when its mode is symbols although its wanted mode was IQ or LLR, because C did not cover the wanted cost (IQ wanted with C at 3 or 4, LLR wanted with C at 3). DOWNGRADED counts it at the decision, at the same clk_core edge at which NONE counts a PRB decided as none, and FORWARDED_SYM counts it again when its packet is sent. A PRB decided as none is counted in NONE only, whatever its wanted mode. An LLR decision whose packet carries symbols because its LLRs came late or not at all is not a downgrade, and is counted in LLR_LATE or LLR_MISSING.

LLR forwarding and matching
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An LLR decision waits for the LLR PRB with the same sequence number. The LLR PRB must be complete in the block within the delivery window: its last beat must be accepted at an llr_clk rising edge no later than 8 core cycles after the PRB's last RE was accepted at the equalizer ports (8.0 ns at 1.0 GHz, 6.4 ns at 1.25 GHz). If it is, the packet carries the LLRs. If the window closes first, the packet carries the PRB's symbols instead, the header's fallback bit is set, and LLR_LATE counts it. The credit stays debited by the LLR cost.

Every decision, whatever its mode, is matched against the LLR PRBs whose last beat is accepted no later than 8 core cycles after its last RE. A later one is compared with the next decision.

Stored LLR PRBs are matched in arrival order against the decisions:

- An LLR PRB older than the PRB of a decision (any mode) is discarded. It is counted in LLR_STALE if that decision is an LLR decision, and silently otherwise, since LLRs arrive for every PRB.
- An LLR PRB with the same sequence number as a non-LLR decision is discarded silently.
- An LLR PRB newer than a waiting LLR decision ends the wait at once: the decision's symbols are sent with the fallback bit set, LLR_MISSING counts it, and the LLR PRB is kept for the next decision.
- An LLR PRB that arrives after its decision has been sent is older than the next decision and is discarded by the first rule. A duplicate is discarded the same way.

Compression
^^^^^^^^^^^

IQ is compressed per PRB and antenna, symbols per PRB and layer, with block floating point. For one antenna or layer the magnitude bits of each of its 24 samples (I and Q of 12 REs) are the sample itself when it is not negative and its one's complement when it is. They are ORed together, p is the number of significant bits of the result (0 to 15), and the exponent is e = max(0, p - 8). Each sample s gives the 9-bit mantissa

    m = sat9((s + r) >>> e), with r = 2^(e-1) for e > 0 and r = 0 for e = 0,

where sat9 limits the result to -256 to 255. The exponent fits in 4 bits (0 to 7).

Packets
-------

Every forwarded PRB gives one packet of 256-bit words on the mac port: a header word, then the payload. Packets leave in the order in which the PRBs' last REs were accepted at the equalizer ports. mac_tlast marks the last word. mac_tvalid may drop between the words of a packet.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 29:0
     - the PRB's tag, as in tuser
   * - 31:30
     - payload kind: 1 IQ, 2 symbols, 3 LLR
   * - 35:32, 39:36, 43:40, 47:44
     - exponents of antennas 0 to 3 (IQ), or of layers 0 and 1 in 35:32 and 39:36 (symbols); zero otherwise
   * - 59:48
     - average SINR A' after this PRB
   * - 60
     - fallback: an LLR decision sent as symbols
   * - 74:64
     - SINR S of this PRB
   * - 255:75, 63:61
     - zero

.. list-table:: Payload
   :header-rows: 1

   * - kind
     - words
     - content
   * - IQ
     - 4
     - items i = 4r + a (RE r, antenna a), 48 in all
   * - symbols
     - 2
     - items i = 2r + l (RE r, layer l), 24 in all
   * - LLR
     - 3
     - word 1 + b holds the saturated LLRs of beat b, LLR j at bits 4j+3:4j

An item is the 18-bit pair {Q mantissa, I mantissa}, with I in the low nine bits. Payload word w (counting from 0 after the header) holds items 12w to 12w+11, item 12w+k at bits 18k+17:18k, and bits 255:216 are zero. Unused items of the last word are zero.

A core reset ends the traffic at the port in its quiesce phase, the 12 cycles after edge F + 2 (edges as under Resets). In that phase the block hands no new word to the port. The word offered at the port when the phase starts, and at most one word held behind it in the block's output stage, still leave in order, and every offered word stays unchanged until the MAC takes it. If the packet is still open after them, the abort word follows, with mac_tlast and mac_tuser high and zero data. It is offered from the mac_clk edge at which the word ahead of it is taken, or from the first mac_clk edge after edge F + 3 if that comes later, and stays offered until the MAC takes it. Whatever is offered, mac_tvalid is low from the fourth mac_clk edge after edge F + 2 until the reset sequence ends. That edge is F + 9 or F + 10, by the phase of mac_clk, and a word not taken by it is withdrawn. All other words still in the block are dropped. mac_tuser is low on every other word.

The first 8 quiesce cycles hold those four mac_clk edges, and at most two words ahead of the abort word and the abort word itself are left to send in them. A MAC that is ready at every one of these edges but one therefore always receives the abort word. Only a MAC that holds mac_tready low at two or more of them can see the packet end without its last word, or see an offered word withdrawn, a header included.

Latency and throughput
----------------------

The latency of a PRB is the number of core cycles from the clk_core edge that accepts the last of its three RE 11 beats at the equalizer ports to the mac_clk edge that transfers its header word. It is at most 20 for every forwarded PRB, whatever its mode and the mode of the PRB before it, provided mac_tready is high from the first of its three RE 0 beats until its header is taken. The specification derives the figure for each pair of consecutive modes.

The block accepts one four-antenna PRB every 48/LANES core cycles in sustained traffic (12 cycles at LANES = 4, 16 at LANES = 3). It holds the equalizer treadies low while the PRB buffer is full and while admitting another PRB would break the latency bound, for example after a MAC stall. llr_tready is low while 42 LLR PRBs (126 beats) are held, counting the write queue.

Flow control at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^

Each equalizer tready is a register output that depends only on that stream's own two-entry skid buffer. llr_tready depends only on the LLR buffer's free space, including its write queue. No port accepts a beat while the logic behind it is in reset, quiescing or clearing user state.

Credit
------

Software grants credit by writing GRANT. The grant waits in a one-entry register until it is applied to the user's state word, at most one PRB period later. If the same user's PRB is decided in that period, the grant is added in the same write-back as the debit. A grant and a debit that meet on one user are therefore both applied, and the final credit equals the initial credit plus the grants minus the costs of the decided modes, limited to 16383 at each update. GRANT_PENDING in STATUS is high while a grant waits. A write to GRANT while one is pending is held with wait states until the register is free.

Registers
---------

The APB slave decodes 12-bit byte addresses of 32-bit registers. Every register lives in the clk_core domain. An access takes a handshake into clk_core and back, so apb_pready is low for several pclk cycles. A read returns the value at the time the access reached the core. An access to an unmapped address completes with apb_pslverr and reads zero. An address whose bits 1:0 are not zero is unmapped. Bits outside the fields read zero, and writes to them are ignored. A write to a read-only register is ignored and completes without apb_pslverr. A write to a counter clears it (Counter clear). The APB side learns whether the core is in its run phase (Resets) through a two-flop synchronizer on pclk, so at each pclk edge it acts on the phase as it was at the pclk edge two before. An access completes with apb_pslverr, reads zero and has no effect when the core is seen out of the run phase at the pclk edge that samples its access phase, or at any later pclk edge up to the one that completes it. An access whose setup phase is sampled within one pclk period after the run phase starts is therefore still refused. Counters are 16 bits, count from zero after a core reset or a clear, and wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x5FE0_0406 at LANES = 4, 0x5FE0_0306 at LANES = 3
     - 31:16 block code 0x5FE0, 15:12 zero, 11:8 LANES, 7:0 version 0x06 (0x04 in releases 1.0 and 1.1, 0x05 in releases 1.2 and 2.0)
   * - 0x004
     - STATUS
     - read
     - 0x0000_0000
     - 0 GRANT_PENDING
   * - 0x008
     - THRESHOLD
     - read and write
     - 0x00C0_0040
     - 11:0 low, 27:16 high, both signed
   * - 0x00C
     - AVERAGE
     - read and write
     - 0x0000_0002
     - 1:0 shift k
   * - 0x010
     - GRANT
     - write, reads 0
     - 
     - 5:0 user, 29:16 amount
   * - 0x014
     - USER_SELECT
     - read and write
     - 0x0000_0000
     - 5:0 user
   * - 0x018
     - USER_STATE
     - read
     - 
     - state word of the selected user: 11:0 A, 13:12 M, 27:14 C
   * - 0x020
     - FORWARDED_IQ
     - read, write clears
     - 0
     - 15:0 count
   * - 0x024
     - FORWARDED_SYM
     - read, write clears
     - 0
     - 15:0 count
   * - 0x028
     - FORWARDED_LLR
     - read, write clears
     - 0
     - 15:0 count
   * - 0x02C
     - NONE
     - read, write clears
     - 0
     - 15:0 PRBs decided as none
   * - 0x030
     - MALFORMED
     - read, write clears
     - 0
     - 15:0 equalizer PRBs dropped
   * - 0x034
     - LLR_LATE
     - read, write clears
     - 0
     - 15:0 LLR decisions sent as symbols, window closed
   * - 0x038
     - LLR_MISSING
     - read, write clears
     - 0
     - 15:0 LLR decisions sent as symbols, newer LLRs seen
   * - 0x03C
     - LLR_STALE
     - read, write clears
     - 0
     - 15:0 LLR PRBs discarded as older than an LLR decision or malformed
   * - 0x040
     - DOWNGRADED
     - read, write clears
     - 0
     - 15:0 PRBs decided as symbols while the wanted mode was IQ or LLR

Mode codes in M and in decisions: 0 none, 1 IQ, 2 symbols, 3 LLR. A USER_STATE read is served between the decision pipeline's own accesses and sees every write-back that came before it.

Counter clear
^^^^^^^^^^^^^

A write to any of the nine counters (0x020 to 0x040) clears that counter. The written data is ignored, and the access completes without apb_pslverr. The clear acts on the counter as a core reset does, in the clk_core cycle in which the register file accepts the write: an event of that counter in the same cycle is not counted, and the counter counts again from the next cycle. A read that follows the write's completion therefore returns the events counted after the clearing cycle. A write during a core reset completes with apb_pslverr and clears nothing. presetn alone leaves every counter as it is, and a write that had already reached the core when presetn fell still clears its counter. Reads are the same in every release.

Releases
^^^^^^^^

Software tells the releases apart by the version byte of ID. Releases 1.0 and 1.1 read 0x04 and have no register at 0x040, so an access there ends with apb_pslverr. Releases 1.2 and 2.0 read 0x05 and have the same registers and function, so no register tells them apart. Release 2.1 reads 0x06 and clears a counter on a write to it. The version byte is built so that a metal-only revision can change it (specification, Internal interfaces), and release 2.1 is such a revision of release 2.0. Release 3.0 is a new layout with release 2.1's function and reads 0x06 as well, at either speed grade, so no register tells it from release 2.1, and no register tells the speed grade of a part. Release 3.1 is a new layout of release 3.0's function for lower power and reads 0x06 too. Release 3.2 mends two faults of release 3.1 at the ports, at LANES = 3 after a PRB whose REs pause (Latency and throughput) and at the MAC port in a core reset (Packets), and reads 0x06 as well, so no register tells it from release 3.1. The derivative ``patna_sfe_wide`` 1.0 holds release 3.1's function and registers with another IQ memory, and the derivative 1.1 holds release 3.2's. Both read 0x06, so no register tells them from releases 3.1 and 3.2. The chip's own ID tells the two chips apart.

.. list-table:: Accesses to ID and the counters by release, outside a core reset
   :header-rows: 1

   * - access
     - releases 1.0 and 1.1
     - releases 1.2 and 2.0
     - releases 2.1 to 3.2 and the derivative
   * - read of 0x000 (ID), LANES = 4
     - 0x5FE0_0404
     - 0x5FE0_0405
     - 0x5FE0_0406
   * - read of 0x000 (ID), LANES = 3
     - 0x5FE0_0304
     - 0x5FE0_0305
     - 0x5FE0_0306
   * - write of 0x020 to 0x03C
     - ignored, without apb_pslverr
     - ignored, without apb_pslverr
     - clears the counter, without apb_pslverr
   * - read of 0x040
     - apb_pslverr, reads zero
     - DOWNGRADED, without apb_pslverr
     - DOWNGRADED, without apb_pslverr
   * - write of 0x040
     - apb_pslverr, no effect
     - ignored, without apb_pslverr
     - clears DOWNGRADED, without apb_pslverr

Resets
------

rst_core_n resets the core and the divided clock domains, presetn the APB side. Both are asynchronous inputs, active low, and are synchronized inside. Each must be held low for at least 4 cycles of its own clock (clk_core or pclk). After test, and at power-up, functional operation starts with both resets, rst_core_n and presetn, because scan shift, like power-up, leaves the APB side in any state, and a core reset alone does not reset it, so an APB access could then wait for ever. At power-up the sequencer itself starts in an unknown state, so the first rst_core_n pulse must last at least 20 clk_core cycles: a reset seen for 16 cycles after its synchronizer forces the reset phase.

Edges in this section are clk_core edges. Edge F is the first that samples rst_core_n low, and edge R the first that samples it high again, so a pulse of n cycles has R = F + n. Once edge F has been seen, the block completes the whole reset sequence below even if rst_core_n rises earlier, and stays in the reset phase while rst_core_n is low.

.. list-table:: Core reset sequence
   :header-rows: 1

   * - phase
     - core cycles
     - what is seen at the ports
   * - synchronize
     - 2
     - nothing yet
   * - quiesce
     - 12
     - eq treadies low from the first cycle, llr_tready low from the next llr_clk edge. The words already at the MAC port leave, followed by the abort word if the packet is still open (Packets). mac_tvalid is low from edge F + 9 or F + 10.
   * - reset
     - 8, or more (below)
     - all core and divided logic reset on live clock edges
   * - park
     - 4
     - llr_clk and mac_clk stop low
   * - release
     - 8
     - the divider restarts with a rising edge common to clk_core, mac_clk and llr_clk
   * - clear
     - 66
     - every user state word is written to zero (A 0, M none, C 0)
   * - run
     - 
     - treadies rise at the next edge, registers accept accesses

After a pulse of up to 15 cycles the phases last as the table gives, so the run phase starts at edge F + 100, the treadies rise at edge F + 101 and a waiting equalizer beat is first taken at edge F + 102. After a longer pulse the reset phase lasts until 8 cycles after the rise is seen at edge R + 2, and the first beat is taken at edge R + 90.

A fall of rst_core_n in the park, release or clear phase returns the sequencer to the reset phase, without a new quiesce phase. With F and R taken from that fall, the reset phase starts at edge F + 2, and the first beat is taken at edge F + 90 after a pulse of up to 8 cycles, at edge R + 82 after one of 9 to 15 cycles, and at edge R + 90 after a longer one.

Configuration registers, counters and user state all return to their reset values. No output is unknown after the reset sequence.

presetn alone resets only the APB slave and its side of the handshake. The core keeps running with its configuration, and its counters keep counting. The response of an APB access that was in flight is lost, while a write that had already reached the core takes effect. The APB side starts no new access until the core side of the handshake has returned to idle.
