// Holding register of the outstanding table write

module table_write_slot
  import sce_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // New table write from the parser
  input  logic        load,
  input  logic [7:0]  load_tag,
  input  logic        load_vc_write,
  input  logic        load_install,
  input  logic        load_shortcut,
  input  logic [1:0]  load_way,
  input  logic [7:0]  load_index,
  input  logic [47:0] load_key,
  input  logic [7:0]  load_vc_index,
  input  logic [5:0]  load_age,
  input  vc_entry_t   load_vc,

  // Token through the lookup queue
  output logic        token_valid,
  output logic        token_vc_write,
  output logic        token_install,
  output logic        token_shortcut,
  output logic [1:0]  token_way,
  output logic [7:0]  token_index,
  output logic [47:0] token_key,
  output logic [7:0]  token_vc_index,
  output logic [5:0]  token_age,
  output vc_entry_t   token_vc,
  input  logic        token_accept,
  input  logic        token_written,

  // Parking behind a flush entry
  input  logic        token_park,
  input  logic [4:0]  park_entry,
  input  logic        entry_release,
  input  logic [4:0]  release_entry,

  // Acknowledgement
  output logic        ack_valid,
  output logic [7:0]  ack_tag,
  input  logic        ack_taken,

  output logic        busy,
  output logic        parked
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    WAITING = 3'd1,
    IN_FLIGHT = 3'd2,
    PARKED = 3'd3,
    WRITTEN = 3'd4
  } slot_state_t;

  slot_state_t state;
  logic [4:0]  parked_entry;
  logic        released_now;

  // Keep the write's fields until it is acknowledged
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ack_tag <= '0;
      token_vc_write <= 1'b0;
      token_install <= 1'b0;
      token_shortcut <= 1'b0;
      token_way <= '0;
      token_index <= '0;
      token_key <= '0;
      token_vc_index <= '0;
      token_age <= '0;
      token_vc <= '0;
    end else if (load) begin
      ack_tag <= load_tag;
      token_vc_write <= load_vc_write;
      token_install <= load_install;
      token_shortcut <= load_shortcut;
      token_way <= load_way;
      token_index <= load_index;
      token_key <= load_key;
      token_vc_index <= load_vc_index;
      token_age <= load_age;
      token_vc <= load_vc;
    end
  end

  // Replay a parked install once its entry is released, also in the cycle it parks
  assign released_now = entry_release && release_entry == (state == PARKED ? parked_entry : park_entry);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      parked_entry <= '0;
    end else begin
      case (state)
        WAITING: begin
          if (token_accept) begin
            state <= IN_FLIGHT;
          end
        end
        IN_FLIGHT: begin
          if (token_written) begin
            state <= WRITTEN;
          end else if (token_park) begin
            state <= released_now ? WAITING : PARKED;
            parked_entry <= park_entry;
          end
        end
        PARKED: begin
          if (released_now) begin
            state <= WAITING;
          end
        end
        WRITTEN: begin
          if (ack_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          if (load) begin
            state <= WAITING;
          end
        end
      endcase
    end
  end

  assign token_valid = state == WAITING;
  assign ack_valid = state == WRITTEN;
  assign busy = state != IDLE;
  assign parked = state == PARKED;

endmodule
