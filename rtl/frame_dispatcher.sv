// Frame dispatcher

module frame_dispatcher #(
  parameter int PROCESSORS = 8
) (
  input  logic                          clock,
  input  logic                          reset_n,

  // Head words of the ingress ports
  input  logic [3:0]                    head_valid,
  input  logic [3:0]                    head_start,
  input  logic [3:0]                    head_eop,
  input  logic [3:0]                    head_error,
  input  logic [3:0][3:0]               head_bytes,
  input  logic [3:0][63:0]              head_data,
  output logic [3:0]                    head_pop,

  // Words to the header processors
  output logic [PROCESSORS-1:0]         word_valid,
  output logic [PROCESSORS-1:0]         word_start,
  output logic [PROCESSORS-1:0]         word_eop,
  output logic [PROCESSORS-1:0]         word_error,
  output logic [PROCESSORS-1:0][3:0]    word_bytes,
  output logic [PROCESSORS-1:0][63:0]   word_data,
  output logic [PROCESSORS-1:0][1:0]    word_port,
  output logic [PROCESSORS-1:0]         word_expected,

  // Ring space and frame completion from the header processors
  input  logic [PROCESSORS-1:0][1:0]    credit_return,
  input  logic [PROCESSORS-1:0]         frame_done,
  input  logic [PROCESSORS-1:0]         request_busy
);

  localparam int RING_WORDS = 16;
  localparam int PAIRS = PROCESSORS * (PROCESSORS - 1) / 2;

  // Bit of the pair (first, second), first below second, set while first is the older
  function automatic int pair(input int first, input int second);
    pair = first * PROCESSORS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [3:0]                   port_busy;
  logic [3:0][PROCESSORS-1:0]   port_processor;
  logic [PROCESSORS-1:0]        receiving;
  logic [PROCESSORS-1:0][1:0]   feeding_port;
  logic [PROCESSORS-1:0][4:0]   credit;
  logic [PROCESSORS-1:0][1:0]   in_flight;
  logic [PAIRS-1:0]             older;
  logic                         offer_valid;
  logic [PROCESSORS-1:0]        offer;
  logic [1:0]                   priority_port;

  logic [PROCESSORS-1:0]        credit_available;
  logic [PROCESSORS-1:0]        free;
  logic [3:0]                   start_request;
  logic [3:0]                   grant;
  logic                         granted;
  logic [1:0]                   granted_port;
  logic [3:0]                   continuing;
  logic [PROCESSORS-1:0]        started;
  logic [PROCESSORS-1:0]        word_sent;
  logic [PROCESSORS-1:0][1:0]   source_port;
  logic [PROCESSORS-1:0]        receiving_next;
  logic [PROCESSORS-1:0][1:0]   in_flight_next;
  logic [PROCESSORS-1:0]        free_next;
  logic [PROCESSORS-1:0]        became_free;
  logic [PROCESSORS-1:0]        candidate;
  logic [PROCESSORS-1:0]        oldest;

  // Find processors that can take a word or a frame
  always_comb begin
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      credit_available[processor] = credit[processor] != 5'd0;
      free[processor] = ~receiving[processor] & (in_flight[processor] != 2'd3);
    end
  end

  // Grant the offered processor to one waiting frame, round robin over the ports
  assign start_request = head_valid & head_start;

  always_comb begin
    grant = 4'd0;
    granted_port = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (start_request[2'(priority_port + 2'(step))] & offer_valid) begin
        grant = 4'd0;
        grant[2'(priority_port + 2'(step))] = 1'b1;
        granted_port = 2'(priority_port + 2'(step));
      end
    end
  end

  assign granted = |grant;

  // Send words of frames in progress while the ring has space
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      continuing[port] = head_valid[port] & ~head_start[port] & port_busy[port] & |(port_processor[port] & credit_available);
    end
  end

  assign head_pop = grant | continuing;

  // Steer each processor's crossbar input
  always_comb begin
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      started[processor] = granted & offer[processor];
      source_port[processor] = started[processor] ? granted_port : feeding_port[processor];
      word_sent[processor] = started[processor] | (receiving[processor] & continuing[feeding_port[processor]]);
      word_valid[processor] = word_sent[processor];
      word_start[processor] = started[processor];
      word_eop[processor] = head_eop[source_port[processor]];
      word_error[processor] = head_error[source_port[processor]];
      word_bytes[processor] = head_bytes[source_port[processor]];
      word_data[processor] = head_data[source_port[processor]];
      word_port[processor] = source_port[processor];
      word_expected[processor] = receiving[processor] | offer[processor];
    end
  end

  // Track ports and processors
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_busy <= 4'd0;
      port_processor <= '0;
      priority_port <= 2'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (grant[port]) begin
          port_busy[port] <= ~head_eop[port];
          port_processor[port] <= offer;
        end else if (continuing[port] & head_eop[port]) begin
          port_busy[port] <= 1'b0;
        end
      end
      if (granted) begin
        priority_port <= granted_port + 2'd1;
      end
    end
  end

  always_comb begin
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      receiving_next[processor] = receiving[processor];
      if (started[processor]) begin
        receiving_next[processor] = ~head_eop[granted_port];
      end else if (word_sent[processor] & head_eop[feeding_port[processor]]) begin
        receiving_next[processor] = 1'b0;
      end
      in_flight_next[processor] = in_flight[processor] + 2'(started[processor]) - 2'(frame_done[processor]);
      free_next[processor] = ~receiving_next[processor] & (in_flight_next[processor] != 2'd3);
      became_free[processor] = free_next[processor] & ~free[processor];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= '0;
      feeding_port <= '0;
      in_flight <= '0;
      for (int processor = 0; processor < PROCESSORS; processor++) begin
        credit[processor] <= 5'(RING_WORDS);
      end
    end else begin
      receiving <= receiving_next;
      in_flight <= in_flight_next;
      for (int processor = 0; processor < PROCESSORS; processor++) begin
        if (started[processor]) begin
          feeding_port[processor] <= granted_port;
        end
        credit[processor] <= credit[processor] - 5'(word_sent[processor]) + 5'(credit_return[processor]);
      end
    end
  end

  // Order free processors by the cycle they became free, lower index first on a tie
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      older <= '0;
    end else begin
      for (int first = 0; first < PROCESSORS; first++) begin
        for (int second = first + 1; second < PROCESSORS; second++) begin
          if (became_free[second]) begin
            older[pair(first, second)] <= 1'b1;
          end else if (became_free[first]) begin
            older[pair(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // Offer the processor that has waited longest
  // The offer is registered from this cycle's free set, so a processor is offered from the second
  // cycle after it becomes free. The processor granted now is left out of the next offer, and so is
  // one whose lookup requests are busy.
  always_comb begin
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      candidate[processor] = free[processor] & credit_available[processor] & ~request_busy[processor] & ~started[processor];
    end
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      oldest[processor] = candidate[processor];
      for (int other = 0; other < PROCESSORS; other++) begin
        if (other < processor) begin
          oldest[processor] = oldest[processor] & ~(candidate[other] & older[pair(other, processor)]);
        end else if (other > processor) begin
          oldest[processor] = oldest[processor] & ~(candidate[other] & ~older[pair(processor, other)]);
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
      offer <= '0;
    end else begin
      offer_valid <= |candidate;
      offer <= oldest;
    end
  end

endmodule
