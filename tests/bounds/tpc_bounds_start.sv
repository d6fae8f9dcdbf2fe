`timescale 1ns/1ps

module tpc_bounds_start (
  input logic       clock,
  input logic       reset_n,
  input logic       offer,
  input logic       take,
  input logic [1:0] bank_read,
  input logic [7:0] bank_address [2]
);

  longint edge_number = 0;
  int     beat = 0;
  longint offered_from = -1;
  longint last_take = -1;
  longint last_beat = -1;
  bit     group_in_time;
  bit     in_time [$];
  bit     started_in_time;
  bit     previous_known = 1'b0;
  logic [3:0] previous_slot;
  logic [3:0] slot;
  longint previous_last_read;
  longint wait_cycles;
  longint pairs = 0;
  longint longest = 0;
  longint late_pairs = 0;
  longint late_longest = 0;
  longint errors = 0;

  // A put is offered in time when the DMA engine holds each beat of its first group on the port from the edge
  // after the beat before it was taken, the first one counting from the previous put's last beat. Only then
  // does the design alone decide when the put starts.
  always @(posedge clock) begin
    edge_number++;
    if (!reset_n) begin
      beat = 0;
      offered_from = -1;
      last_take = -1;
      last_beat = -1;
      in_time.delete();
      previous_known = 1'b0;
    end else begin

      // WEST PORT
      if (!offer)
        offered_from = -1;
      else if (offered_from < 0)
        offered_from = edge_number;
      if (take) begin
        if (beat == 0)
          group_in_time = last_take >= 0 && offered_from <= last_take + 1;
        else if (beat < 4)
          group_in_time = group_in_time && offered_from <= last_beat + 1;
        if (beat == 3)
          in_time.push_back(group_in_time);
        if (beat == 31)
          last_take = edge_number;
        last_beat = edge_number;
        beat = (beat + 1) % 32;
        offered_from = -1;
      end

      // LANE 0 READS
      // Row r of slot s is read from bank r mod 2 at address 16s + r/2.
      if (bank_read[0] && bank_address[0][3:0] == 4'd0) begin
        slot = bank_address[0][7:4];
        if (in_time.size() == 0) begin
          errors++;
          $display("BOUNDS ERROR %m edge %0d: a put starts that the west port never took", edge_number);
        end else begin
          started_in_time = in_time.pop_front();
          if (previous_known && slot == previous_slot) begin
            wait_cycles = edge_number - previous_last_read;
            if (started_in_time) begin
              pairs++;
              if (wait_cycles > longest)
                longest = wait_cycles;
            end else begin
              late_pairs++;
              if (wait_cycles > late_longest)
                late_longest = wait_cycles;
            end
          end
        end
      end
      if (bank_read[1] && bank_address[1][3:0] == 4'hf) begin
        previous_slot = bank_address[1][7:4];
        previous_last_read = edge_number;
        previous_known = 1'b1;
      end
    end
  end

  final
    $display("BOUNDS start %m pairs %0d longest %0d late_pairs %0d late_longest %0d errors %0d", pairs, longest,
             late_pairs, late_longest, errors);

endmodule

bind creeper_tpc tpc_bounds_start u_bounds_start (
  .clock        (core_clk),
  .reset_n      (lane_gen[0].u_lane.core_rst_n),
  .offer        (dma_rd_valid),
  .take         (dma_rd_valid && dma_rd_ready),
  .bank_read    (lane_gen[0].u_lane.bank_read),
  .bank_address (lane_gen[0].u_lane.bank_address)
);
