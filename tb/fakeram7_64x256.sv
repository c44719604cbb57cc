module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      // an unknown address or write enable may have written any word
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
