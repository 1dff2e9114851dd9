// ---------------------------------------------------------------------
// esp_crypto_model.sv    Two-lane crypto subsystem with random latency
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module esp_crypto_model (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       seed,

  input  logic         job0_valid,
  output logic         job0_ready,
  input  logic [255:0] job0_data,
  input  logic         job1_valid,
  output logic         job1_ready,
  input  logic [255:0] job1_data,

  output logic         cpl0_valid,
  input  logic         cpl0_ready,
  output logic [63:0]  cpl0_data,
  output logic         cpl1_valid,
  input  logic         cpl1_ready,
  output logic [63:0]  cpl1_data
);

  import esp_ref_pkg::*;

  localparam int ORDER_DUE     = 0;
  localparam int ORDER_RANDOM  = 1;
  localparam int ORDER_REVERSE = 2;

  esp_random     rng;
  esp_completion pending[2][$];
  bit            presenting[2];
  longint        serial;
  bit            job_stalled[2];
  logic [255:0]  job_stalled_data[2];

  initial begin
    rng = null;
    serial = 0;
    presenting[0] = 0;
    presenting[1] = 0;
    job_stalled[0] = 0;
    job_stalled[1] = 0;
    job_stalled_data[0] = '0;
    job_stalled_data[1] = '0;
    job0_ready = 0;
    job1_ready = 0;
    cpl0_valid = 0;
    cpl1_valid = 0;
    cpl0_data = '0;
    cpl1_data = '0;
  end

  function automatic void schedule(int lane, esp_packet p);
    esp_completion c;
    int latency;
    c = new();
    c.packet = p;
    c.data = sb.completion_for(p, rng);
    latency = p.latency >= 0 ? p.latency : rng.range(sb.latency_min, sb.latency_max);
    c.due = sb.cycle + latency;
    c.order = serial;
    serial++;
    pending[lane].push_back(c);
  endfunction

  // Index of the next completion to offer on a lane, or -1
  function automatic int pick(int lane);
    int best;
    int ready[$];
    best = -1;
    foreach (pending[lane][i])
      if (pending[lane][i].due <= sb.cycle && !pending[lane][i].packet.held)
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    case (sb.completion_order)
      ORDER_RANDOM:
        return ready[rng.below(ready.size())];
      ORDER_REVERSE: begin
        best = ready[0];
        foreach (ready[k])
          if (pending[lane][ready[k]].order > pending[lane][best].order)
            best = ready[k];
        return best;
      end
      default: begin
        best = ready[0];
        foreach (ready[k])
          if (pending[lane][ready[k]].due < pending[lane][best].due)
            best = ready[k];
        return best;
      end
    endcase
  endfunction

  function automatic void offer(int lane, logic [63:0] data);
    if (lane == 0) begin
      cpl0_valid <= 1;
      cpl0_data <= data;
    end else begin
      cpl1_valid <= 1;
      cpl1_data <= data;
    end
  endfunction

  function automatic void withdraw(int lane);
    if (lane == 0)
      cpl0_valid <= 0;
    else
      cpl1_valid <= 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (rng == null)
      rng = new(seed ^ 64'h4352_5950_544F_0000);
    if (!rst_n) begin
      job0_ready <= 0;
      job1_ready <= 0;
      cpl0_valid <= 0;
      cpl1_valid <= 0;
      pending[0].delete();
      pending[1].delete();
      presenting[0] = 0;
      presenting[1] = 0;
      job_stalled[0] = 0;
      job_stalled[1] = 0;
    end else if (sb != null && sb.random_inputs) begin
      job0_ready <= rng.chance(50);
      job1_ready <= rng.chance(50);
      cpl0_valid <= rng.chance(50);
      cpl1_valid <= rng.chance(50);
      cpl0_data <= rng.next64();
      cpl1_data <= rng.next64();
    end else if (sb != null && sb.armed) begin
      logic         valid[2];
      logic         ready[2];
      logic [255:0] data[2];
      logic         cvalid[2];
      logic         cready[2];
      logic [63:0]  cdata[2];
      esp_packet    p;
      int           next;
      valid[0] = job0_valid;
      valid[1] = job1_valid;
      ready[0] = job0_ready;
      ready[1] = job1_ready;
      data[0] = job0_data;
      data[1] = job1_data;
      cvalid[0] = cpl0_valid;
      cvalid[1] = cpl1_valid;
      cready[0] = cpl0_ready;
      cready[1] = cpl1_ready;
      cdata[0] = cpl0_data;
      cdata[1] = cpl1_data;

      for (int lane = 0; lane < 2; lane++) begin

        // Jobs
        if (job_stalled[lane] && (!valid[lane] || data[lane] !== job_stalled_data[lane]))
          sb.error($sformatf("job on lane %0d changed or withdrawn while stalled", lane));
        job_stalled[lane] = valid[lane] && !ready[lane];
        job_stalled_data[lane] = data[lane];
        if (valid[lane] && ready[lane]) begin
          p = sb.job_seen(lane, data[lane]);
          if (p != null)
            schedule(lane, p);
        end

        // Completions
        if (cvalid[lane] && cready[lane]) begin
          sb.completion_accepted(lane, cdata[lane]);
          presenting[lane] = 0;
        end
        if (!presenting[lane]) begin
          if (sb.stale_queue[lane].size() != 0) begin
            offer(lane, sb.stale_queue[lane].pop_front());
            sb.stale_injected++;
            presenting[lane] = 1;
          end else begin
            next = pick(lane);
            if (next >= 0) begin
              offer(lane, pending[lane][next].data);
              pending[lane].delete(next);
              presenting[lane] = 1;
            end else begin
              withdraw(lane);
            end
          end
        end
      end

      job0_ready <= !rng.chance(sb.lane0_stall_percent >= 0 ? sb.lane0_stall_percent : sb.job_stall_percent);
      job1_ready <= !rng.chance(sb.job_stall_percent);
    end
  end

endmodule
