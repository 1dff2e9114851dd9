// ---------------------------------------------------------------------
// esp_pkt_buffer_model.sv    Packet buffer side of ingress and egress
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module esp_pkt_buffer_model (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       seed,

  output logic         ing_tvalid,
  input  logic         ing_tready,
  output logic [127:0] ing_tdata,
  output logic [15:0]  ing_tkeep,
  output logic         ing_tlast,
  output logic [63:0]  ing_tuser,

  input  logic         egr_tvalid,
  output logic         egr_tready,
  input  logic [127:0] egr_tdata,
  input  logic [15:0]  egr_tkeep,
  input  logic         egr_tlast,
  input  logic [63:0]  egr_tuser
);

  import esp_ref_pkg::*;

  esp_random    rng;
  esp_packet    current;
  int           beat;
  logic [63:0]  egress_desc;
  logic [127:0] egress_data[$];
  logic [15:0]  egress_keep[$];
  bit           stalled;
  logic [127:0] stalled_data;
  logic [15:0]  stalled_keep;
  logic         stalled_last;
  logic [63:0]  stalled_user;

  initial begin
    rng = null;
    current = null;
    beat = 0;
    egress_desc = '0;
    stalled = 0;
    stalled_data = '0;
    stalled_keep = '0;
    stalled_last = 0;
    stalled_user = '0;
    ing_tvalid = 0;
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tlast = 0;
    ing_tuser = '0;
    egr_tready = 0;
  end

  function automatic logic [127:0] beat_data(esp_packet p, int n);
    logic [127:0] d;
    for (int k = 0; k < 16; k++)
      d[8 * k +: 8] = p.bytes[16 * n + k];
    return d;
  endfunction

  function automatic logic [15:0] beat_keep(esp_packet p, int n);
    int count;
    if (n < p.beats - 1)
      return 16'hFFFF;
    count = p.hdr_len - 16 * n;
    if (count >= 16 || count <= 0)
      return count <= 0 ? 16'h0 : 16'hFFFF;
    return 16'((32'h1 << count) - 1);
  endfunction

  function automatic logic [63:0] noise64();
    return rng.next64();
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (rng == null)
      rng = new(seed ^ 64'h5041_434B_4255_4600);
    if (!rst_n) begin
      ing_tvalid <= 0;
      ing_tlast <= 0;
      egr_tready <= 0;
      current = null;
      beat = 0;
      if (sb != null)
        sb.ingress_busy = 0;
      egress_data.delete();
      egress_keep.delete();
      stalled = 0;
    end else if (sb != null && sb.random_inputs) begin
      ing_tvalid <= rng.chance(50);
      ing_tdata <= {noise64(), noise64()};
      ing_tkeep <= noise64();
      ing_tlast <= rng.chance(50);
      ing_tuser <= noise64();
      egr_tready <= rng.chance(50);
    end else if (sb != null && sb.armed) begin

      // Ingress handshake
      if (ing_tvalid && ing_tready && current != null) begin
        if (beat == 0)
          sb.accept(current);
        beat++;
        if (beat == current.beats) begin
          current = null;
          beat = 0;
        end
      end

      // Next ingress beat, held while the cluster stalls it
      if (!(ing_tvalid && !ing_tready)) begin
        if (current == null && sb.to_send.size() != 0) begin
          current = sb.to_send.pop_front();
          beat = 0;
        end
        if (current != null && !rng.chance(sb.ingress_gap_percent)) begin
          ing_tvalid <= 1;
          ing_tdata <= beat_data(current, beat);
          ing_tkeep <= beat_keep(current, beat);
          ing_tlast <= beat == current.beats - 1;
          ing_tuser <= beat == 0 ? current.desc : noise64();
        end else begin
          ing_tvalid <= 0;
          ing_tlast <= 0;
          ing_tdata <= {noise64(), noise64()};
          ing_tuser <= noise64();
        end
      end

      sb.ingress_busy = current != null;

      // Egress: hold rule, then collect
      if (stalled && (!egr_tvalid || egr_tdata !== stalled_data || egr_tkeep !== stalled_keep
                      || egr_tlast !== stalled_last || (egress_data.size() == 0 && egr_tuser !== stalled_user)))
        sb.error("egress beat changed or withdrawn while stalled by tready");
      stalled = egr_tvalid && !egr_tready;
      stalled_data = egr_tdata;
      stalled_keep = egr_tkeep;
      stalled_last = egr_tlast;
      stalled_user = egr_tuser;
      if (egr_tvalid && egr_tready) begin
        if (egress_data.size() == 0)
          egress_desc = egr_tuser;
        egress_data.push_back(egr_tdata);
        egress_keep.push_back(egr_tkeep);
        if (egr_tlast) begin
          sb.egress(egress_desc, egress_data, egress_keep);
          egress_data.delete();
          egress_keep.delete();
        end else if (egress_data.size() >= 8) begin
          sb.error($sformatf("egress packet with descriptor %0h runs past 8 beats", egress_desc));
          egress_data.delete();
          egress_keep.delete();
        end
      end
      egr_tready <= !sb.egress_hold && !rng.chance(sb.egress_stall_percent);
    end
  end

endmodule
