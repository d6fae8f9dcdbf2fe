`timescale 1ns/1ps

module tpc_bounds_loop #(
  parameter int LIMIT = 16
) (
  input logic       clock,
  input logic       reset_n,
  input logic [1:0] bank_read,
  input logic [1:0] bank_write,
  input logic [7:0] bank_address [2]
);

  typedef struct packed {
    logic       bank;
    logic [7:0] address;
    longint     edge_number;
  } read_t;

  read_t  pending [$];
  read_t  oldest;
  longint edge_number = 0;
  longint reads = 0;
  longint writes = 0;
  longint longest = 0;
  longint late = 0;
  longint unmatched = 0;

  // A read and its write-back are paired in order, because rows leave the pipeline in the order they entered.
  always @(posedge clock) begin
    edge_number++;
    if (!reset_n) begin
      pending.delete();
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          writes++;
          if (pending.size() == 0) begin
            unmatched++;
            if (unmatched <= 4)
              $display("BOUNDS ERROR %m edge %0d: write to bank %0d address %h with no read pending", edge_number,
                       b, bank_address[b]);
          end else begin
            oldest = pending.pop_front();
            if (oldest.bank != 1'(b) || oldest.address != bank_address[b]) begin
              unmatched++;
              if (unmatched <= 4)
                $display("BOUNDS ERROR %m edge %0d: write to bank %0d address %h, oldest read was bank %0d address %h",
                         edge_number, b, bank_address[b], oldest.bank, oldest.address);
            end
            if (edge_number - oldest.edge_number > longest)
              longest = edge_number - oldest.edge_number;
          end
        end
      end

      while (pending.size() > 0 && edge_number - pending[0].edge_number > LIMIT) begin
        oldest = pending.pop_front();
        late++;
        if (late <= 4)
          $display("BOUNDS ERROR %m edge %0d: read of bank %0d address %h at edge %0d not written back", edge_number,
                   oldest.bank, oldest.address, oldest.edge_number);
      end

      for (int b = 0; b < 2; b++) begin
        if (bank_read[b]) begin
          reads++;
          pending.push_back('{bank: 1'(b), address: bank_address[b], edge_number: edge_number});
        end
      end
    end
  end

  final
    $display("BOUNDS loop %m reads %0d writes %0d longest %0d late %0d unmatched %0d", reads, writes, longest, late,
             unmatched);

endmodule

bind tpc_lane tpc_bounds_loop u_bounds_loop (
  .clock        (core_clk),
  .reset_n      (core_rst_n),
  .bank_read    (bank_read),
  .bank_write   (bank_write),
  .bank_address (bank_address)
);
