// Logic of ECO 1 as it is added to the released top, synthesized alone for the ECO stage.
module tpc_eco1_logic (
  input  logic        core_clk,
  input  logic        unit_rst_n,
  input  logic        stage_rst_n,        // unit_rst_n again, joined beside the stages
  input  logic        tx_done_n,          // QN of the tx_eop port register
  input  logic        command_valid_n,    // QN of the crossing's command register
  input  logic [9:0]  command_address_n,
  input  logic [31:0] read_data,          // release 1.0 input of the reply register
  input  logic        read_error,
  output logic [31:0] reply_data,         // new input of the reply register
  output logic        reply_error
);

  logic        completion;
  logic        general;
  logic        completed_select_q;
  logic        completed_read_q;
  logic [31:0] completed_word_q;
  logic [31:0] completed_q;

  // COMPLETION PULSE
  tpc_completion u_completion (
    .core_clk   (core_clk),
    .unit_rst_n (stage_rst_n),
    .tx_done    (~tx_done_n),
    .completion (completion)
  );

  // COUNTER, SELECT AND WORD
  // These are the registers that the RTL patch adds to tpc_registers, under
  // the same names.
  assign general = ~command_address_n[9:3] == 7'd0;

  always_ff @(posedge core_clk) begin
    if (!command_valid_n)
      completed_select_q <= general && ~command_address_n[2:0] == 3'd7;
  end

  always_ff @(posedge core_clk) begin
    completed_word_q <= {32{completed_select_q}} & completed_q;
    completed_read_q <= completed_select_q;
  end

  always_ff @(posedge core_clk) begin
    if (!unit_rst_n)
      completed_q <= '0;
    else
      completed_q <= completed_q + {31'b0, completion};
  end

  // REPLY
  assign reply_data  = read_data | completed_word_q;
  assign reply_error = read_error & ~completed_read_q;

endmodule
