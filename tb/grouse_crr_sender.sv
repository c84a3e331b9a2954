// Grouse-CRR receive stream sender

module grouse_crr_sender
  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_ready,
  output logic         rx_valid,
  output logic [255:0] rx_data,
  output logic [63:0]  rx_meta,
  output logic         rx_last
);

  packet_t packet;
  int beat = 0;
  int gap = 0;
  int reset_cycles = 0;
  logic [63:0] filler_meta = '0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_meta = '0;
    rx_last = 1'b0;
  end

  function automatic void drive_idle();
    rx_valid <= 1'b0;
    rx_data <= random_beat();
    rx_meta <= random64();
    rx_last <= random64() > 64'h8000_0000_0000_0000;
  endfunction

  always @(posedge core_clk) begin
    event_t item;

    // Drive random beats only early in a reset, so that none is still on the port when the reset ends.
    if (!core_rst_n) begin
      sender_busy = 1'b0;
      send_queue.delete();
      reset_cycles++;
      drive_idle();
      if (junk_in_reset && reset_cycles <= 4) rx_valid <= random_percent(50);
    end else begin
      reset_cycles = 0;

      if (rx_valid && !rx_ready) rx_stalls++;

      // beat accepted
      if (rx_valid && rx_ready && sender_busy) begin
        rx_beats++;
        if (beat == 0) begin
          item = '{default: '0};
          item.kind = EVENT_FIRST_BEAT;
          item.at = cycle;
          item.packet = packet;
          events.push_back(item);
          first_beats++;
        end
        beat++;
        filler_meta = random64();
        if (beat == packet.beats) sender_busy = 1'b0;
        else gap = int'(packet.gaps[beat]);
      end else if (rx_valid && rx_ready && checks_on) begin
        fail("rx_ready high while a stray beat was on the port");
      end

      // next packet
      if (!sender_busy && send_queue.size() > 0) begin
        packet = send_queue.pop_front();
        sender_busy = 1'b1;
        beat = 0;
        gap = int'(packet.gaps[0]);
      end

      // present the beat, or wait out its gap
      if (sender_busy && gap == 0) begin
        rx_valid <= 1'b1;
        rx_data <= packet.data[256*beat +: 256];
        rx_meta <= (beat == 0) ? packet.meta : filler_meta;
        rx_last <= packet.last_pattern[beat];
      end else begin
        drive_idle();
        if (sender_busy) gap--;
      end
    end
  end

endmodule
