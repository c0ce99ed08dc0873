PATNA-SFE integration notes
===========================

These notes are for the chip that carries one ``patna_sfe``. The ports and registers are given in the interface manual, and the budgets in the specification.

Clocks
------

clk_core enters at the southwest corner of the block from the chip PLL at 1.0 GHz. The block makes its own divided clocks and forwards them: mac_clk (500 MHz) to the inter-site Ethernet MAC on the east edge and llr_clk (250 MHz) to the demapper on the west edge. Each interface is timed against its forwarded clock at the block's pin, so the chip must route mac_clk and llr_clk alongside their data buses, matched to them, and time the MAC and the demapper from those clocks and not from the PLL. The output budget at the MAC is 1.0 ns and the input budget from the demapper is 1.8 ns, both at the pin and at the slow corner.

A rising edge of llr_clk is always a rising edge of mac_clk and of clk_core. The forwarded clocks stop low while the block parks its divider during a core reset, and restart together on a common rising edge. A receiver must accept a stopped clock that only lengthens a period.

pclk (100 MHz) is asynchronous to every other clock. scan_clk is used only in scan shift.

Resets
------

rst_core_n and presetn are asynchronous, active low, and synchronized inside. rst_core_n must be held low for at least 4 clk_core cycles with clk_core running, and for at least 20 at power-up, and presetn for at least 4 pclk cycles with pclk running. A core reset quiesces the ports before any logic enters reset and brings the block back in about 100 core cycles, after which every register holds its reset value and every user's state is cleared. Software must then program the thresholds and grant credit before any PRB is forwarded, since every user starts with no credit.

If a packet is open when a core reset starts, the block closes it with an abort word (mac_tlast and mac_tuser high) provided that the MAC accepts a word within 8 core cycles of the start of the quiesce phase. A MAC that holds mac_tready low through that time sees the packet end without its last word, so the MAC receiver must then be reset together with the block from the same rst_core_n.

An APB reset alone leaves the core running with its configuration. The response of an access in flight at the reset is lost.

Equalizer and demapper
----------------------

The equalizer sends the three streams of a PRB with one tag, and the demapper sends the LLRs of a PRB with the same tag. The tag's 8-bit sequence number must count PRBs in the order in which the equalizer sends them and wrap at 256, because the block orders PRBs by it. LLRs are forwarded only if the demapper delivers the last LLR beat of a PRB within 8 core cycles (8 ns) of the last RE of that PRB at the equalizer ports. LLRs that come later are discarded and the PRB's equalized symbols are sent in their place. The demapper may send LLRs for every PRB. Those of PRBs that are not forwarded as LLRs are discarded inside the block.

Scan
----

scan_mode may change only while all clocks are stopped. After test, functional operation starts with a core reset. The 16 chains are listed in the run records of the scan insertion, with the clock domain of each.

Power
-----

The block's static IR-drop limit is 3% of the supply for each rail. That share is the block's own. Where the chip adds a package and grid drop above the block's M9 straps, the chip budget must leave room for it. The block is fed at every crossing of its M9 and M8 straps of one net, 21.6 um apart, as the specification derives under Power grid, and the chip grid above must reach each of these points.
