module asrc_comb (
  input  logic             clk,
  input  logic             load,
  input  logic [2:0][31:0] load_delay,
  input  logic [2:0][31:0] load_integrator,
  input  logic [2:0]       difference_enable,
  input  logic [2:0]       integrate_enable,
  input  logic [23:0]      v,
  output logic [23:0]      z,
  output logic [2:0][31:0] delay,
  output logic [2:0][31:0] integrator
);

  logic [31:0] difference1;
  logic [31:0] difference2;
  logic [31:0] excitation;
  logic [27:0] scaled;

  // combs, one stage per cycle
  always_ff @(posedge clk) begin
    if (load) begin
      delay <= load_delay;
    end else begin
      if (difference_enable[0]) begin
        difference1 <= {{8{v[23]}}, v} - delay[0];
        delay[0]    <= {{8{v[23]}}, v};
      end
      if (difference_enable[1]) begin
        difference2 <= difference1 - delay[1];
        delay[1]    <= difference1;
      end
      if (difference_enable[2]) begin
        delay[2] <= difference2;
      end
    end
  end

  always_ff @(posedge clk) begin
    excitation <= difference_enable[2] ? difference2 - delay[2] : 32'd0;
  end

  // integrators, each one cycle behind the one before
  always_ff @(posedge clk) begin
    if (load) begin
      integrator <= load_integrator;
    end else begin
      if (integrate_enable[0]) begin
        integrator[0] <= integrator[0] + excitation;
      end
      if (integrate_enable[1]) begin
        integrator[1] <= integrator[1] + integrator[0];
      end
      if (integrate_enable[2]) begin
        integrator[2] <= integrator[2] + integrator[1];
      end
    end
  end

  // output scaling and clip
  assign scaled = integrator[2][31:4];

  always_ff @(posedge clk) begin
    if (scaled[27:23] == 5'b00000 || scaled[27:23] == 5'b11111) begin
      z <= scaled[23:0];
    end else begin
      z <= {scaled[27], {23{!scaled[27]}}};
    end
  end

endmodule
