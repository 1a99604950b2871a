`timescale 1ns/1ps

module cluster_model (
  input  logic         core_clk,
  input  logic         core_rst_n,            // clusters share the core reset pin
  input  logic [31:0]  seed,

  // behaviour, changed by the test between cycles
  input  logic [1:0]   ready_mode,
  input  logic [7:0]   ready_percent,
  input  logic [7:0]   latency_min,
  input  logic [7:0]   latency_max,
  input  logic [7:0]   service_cycles,
  input  logic         completion_hold,
  input  logic [7:0]   completion_gap,        // least cycles from one completion transfer to the next offer

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_desc,

  output logic         cmpl_valid,
  input  logic         cmpl_ready,
  output logic [71:0]  cmpl_data
);

  localparam logic [1:0] READY_ALWAYS  = 2'd0;
  localparam logic [1:0] READY_HOLD    = 2'd1;
  localparam logic [1:0] READY_SERVICE = 2'd2;
  localparam logic [1:0] READY_RANDOM  = 2'd3;

  logic [127:0] held_desc [$];
  longint       held_due [$];
  longint       now;
  longint       busy_until;
  logic [31:0]  random_state;
  logic         started;
  logic         completion_taken;
  longint       last_completion;

  function automatic logic [63:0] result_of(input logic [127:0] desc);
    result_of = {desc[119:64], desc[7:0]} ^ {desc[55:0], desc[63:56]} ^ 64'h9e37_79b9_7f4a_7c15;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned latency_draw();
    int unsigned span;
    span = (latency_max >= latency_min) ? int'(latency_max - latency_min) + 1 : 1;
    return int'(latency_min) + (next_random() % span);
  endfunction

  initial begin
    disp_ready   = 1'b0;
    cmpl_valid   = 1'b0;
    cmpl_data    = '0;
    now          = 0;
    busy_until   = 0;
    started      = 1'b0;
    completion_taken = 1'b0;
    last_completion = -1000;
    random_state = 32'h1;
  end

  // HANDSHAKES
  // Sampled on the rising edge, before the design's flops move.
  always @(posedge core_clk) begin
    if (core_rst_n && started) begin
      if (disp_valid && disp_ready) begin
        int unsigned latency;
        latency = (ready_mode == READY_SERVICE) ? int'(service_cycles) : latency_draw();
        held_desc.push_back(disp_desc);
        held_due.push_back(now + longint'(latency));
        if (ready_mode == READY_SERVICE) begin
          busy_until = now + longint'(service_cycles);
        end
      end
      if (cmpl_valid && cmpl_ready && held_desc.size() != 0) begin
        void'(held_desc.pop_front());
        void'(held_due.pop_front());
        completion_taken = 1'b1;
        last_completion = now;
      end
    end
    now = now + 1;
  end

  // DRIVE
  // Inputs of the design change on the falling edge only.
  always @(negedge core_clk) begin
    if (!started) begin
      random_state = (seed == 32'd0) ? 32'h2545_f491 : seed;
      started = 1'b1;
    end
    if (!core_rst_n) begin
      held_desc.delete();
      held_due.delete();
      busy_until = now;
      disp_ready = 1'b0;
      cmpl_valid = 1'b0;
      cmpl_data  = '0;
    end else begin
      case (ready_mode)
        READY_ALWAYS:  disp_ready = 1'b1;
        READY_HOLD:    disp_ready = 1'b0;
        READY_SERVICE: disp_ready = (now >= busy_until);
        default:       disp_ready = (next_random() % 100) < ready_percent;
      endcase

      // An offered completion stays until it is taken.
      if (cmpl_valid && !completion_taken) begin
        cmpl_valid = 1'b1;
      end else if (held_desc.size() != 0 && held_due[0] <= now && !completion_hold
                   && now - last_completion >= longint'(completion_gap)) begin
        cmpl_valid = 1'b1;
        cmpl_data  = {held_desc[0][127:120], result_of(held_desc[0])};
      end else begin
        cmpl_valid = 1'b0;
        cmpl_data  = '0;
      end
    end
    completion_taken = 1'b0;
  end

endmodule
