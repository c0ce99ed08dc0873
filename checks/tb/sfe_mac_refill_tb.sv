`timescale 1ns/1ps

module sfe_mac_refill_tb;

  sfe_tb sfe_tb ();

  // A word of an IQ or symbol packet that the MAC held off for at least min_hold mac_clk edges
  // must have the next word of its packet right behind it, since the block had the whole wait to
  // bring that word up to the output stage.
  localparam int MIN_HOLD = 6;

  int  held = 0;
  bit  packet_open = 0;
  bit  packet_plain = 0;
  bit  follow = 0;
  int  cases = 0;
  int  errors = 0;
  longint edges = 0;

  always @(posedge sfe_tb.ports.mac_clk) begin
    edges++;
    if (follow) begin
      cases++;
      if (sfe_tb.ports.mac_tvalid !== 1'b1) begin
        errors++;
        $display("ERROR [mac_refill] mac_clk edge %0d: no word behind a word held for %0d edges and taken at the edge before",
                 edges, MIN_HOLD);
      end
    end
    follow = 0;

    if (sfe_tb.ports.mac_tvalid === 1'b1 && sfe_tb.ports.mac_tready === 1'b1) begin
      if (!packet_open) packet_plain = sfe_tb.ports.mac_tdata[31:30] == 2'd1 || sfe_tb.ports.mac_tdata[31:30] == 2'd2;
      follow = packet_plain && sfe_tb.ports.mac_tlast !== 1'b1 && sfe_tb.ports.mac_tuser !== 1'b1 && held >= MIN_HOLD;
      packet_open = sfe_tb.ports.mac_tlast !== 1'b1;
      held = 0;
    end
    else if (sfe_tb.ports.mac_tvalid === 1'b1) begin
      held++;
    end
    else begin
      held = 0;
    end
  end

  // printed after the testbench's own verdict, which a failure here must follow, so the verdict of
  // both is the last line
  final begin
    $display("summary [mac_refill]: %0d words taken after a hold of %0d edges or more, %0d without a word behind them",
             cases, MIN_HOLD, errors);
    if (cases == 0) $display("ERROR [mac_refill] no word of an IQ or symbol packet was held for %0d edges", MIN_HOLD);
    if (cases == 0 || errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
  end

endmodule
