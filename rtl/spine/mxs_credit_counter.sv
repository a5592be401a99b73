// Egress credits of one output

module mxs_credit_counter (
  input  logic       clk,
  input  logic       power_on_reset,
  input  logic       core_reset,
  input  logic       gated_edge,
  input  logic       credit_return,
  input  logic       grant,
  input  logic       first_beat,
  output logic [5:0] credit
);

  logic       return_q;
  logic [5:0] credit_q;
  logic [1:0] in_flight_q;
  logic       grant_event;
  logic       first_event;
  logic [6:0] credit_sum;
  logic [5:0] credit_next;

  // Register the port before counting
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      return_q <= 1'b0;
    end else begin
      return_q <= credit_return;
    end
  end

  // Count scheduler events once per edge of the cluster clock, because its
  // registers hold their values while the gate is closed
  assign grant_event = grant & gated_edge;
  assign first_event = first_beat & gated_edge;

  // Give back the cells still in flight on a core reset. Their first beat
  // will never leave, while a first beat now in the crossbar output
  // register still does.
  always_comb begin
    if (core_reset) begin
      credit_sum = {1'b0, credit_q} + {6'd0, return_q} + {5'd0, in_flight_q} - {6'd0, first_event};
    end else begin
      credit_sum = {1'b0, credit_q} + {6'd0, return_q} - {6'd0, grant_event};
    end
  end

  // Saturate at 63
  assign credit_next = credit_sum[6] ? 6'd63 : credit_sum[5:0];

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      credit_q <= '0;
      in_flight_q <= '0;
    end else if (core_reset) begin
      credit_q <= credit_next;
      in_flight_q <= '0;
    end else begin
      credit_q <= credit_next;
      in_flight_q <= in_flight_q + {1'b0, grant_event} - {1'b0, first_event};
    end
  end

  assign credit = credit_q;

endmodule
