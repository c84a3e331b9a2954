// Grouse-CRR transmit stream receiver

module grouse_crr_receiver
  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  input  logic [63:0]  tx_meta,
  input  logic         tx_last,
  input  logic [3:0]   tx_status,
  output logic         tx_credit
);

  int fill = 0;
  int owed = 0;
  int credits = 0;
  int reset_cycles = 0;

  initial tx_credit = 1'b0;

  always @(posedge core_clk) begin
    event_t item;

    // Pulse random credits only early in a reset, since the block must ignore them there.
    if (!core_rst_n) begin
      fill = 0;
      credits = 0;
      owed = credit_buffer;
      reset_cycles++;
      tx_credit <= junk_in_reset && reset_cycles <= 4 && random_percent(50);
    end else begin
      reset_cycles = 0;

      // beat received
      if (tx_valid) begin
        if (credits <= 0 && checks_on) fail("transmit beat sent without a credit");
        credits--;
        fill++;
        tx_beats++;
        last_tx_cycle = cycle;
        item = '{default: '0};
        item.kind = EVENT_TX;
        item.at = cycle;
        item.data = tx_data;
        item.meta = tx_meta;
        item.last = tx_last;
        item.status = tx_status;
        events.push_back(item);
      end
      if (tx_credit) credits++;
      if (credits > 255) fail("receiver holds more than 255 credits");

      // drain the buffer and return its credits
      if (fill > 0 && cycle >= drain_stall_until && random_percent(drain_percent)) begin
        fill--;
        owed++;
      end
      if (owed > 0) begin
        tx_credit <= 1'b1;
        owed--;
      end else begin
        tx_credit <= 1'b0;
      end
    end
  end

endmodule
