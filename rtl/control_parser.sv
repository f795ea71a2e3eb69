// Control packet parser

module control_parser
  import sce_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        tables_ready,

  // Control input stream
  input  logic        ctrl_in_valid,
  input  logic        ctrl_in_last,
  input  logic [31:0] ctrl_in_data,
  output logic        ctrl_in_ready,

  // Register access by word address, the byte offset ignored
  output logic        register_write,
  output logic [9:0]  register_word,
  output logic [15:0] register_write_data,
  input  logic [31:0] register_read_data,

  // Reply to the packet just parsed
  output logic        reply_valid,
  output logic        reply_read,
  output logic [7:0]  reply_tag,
  output logic [1:0]  reply_status,
  output logic [31:0] reply_data,
  input  logic        reply_taken,

  // Table write for the holding register
  input  logic        write_busy,
  output logic        write_load,
  output logic [7:0]  write_tag,
  output logic        write_vc,
  output logic        write_install,
  output logic        write_shortcut,
  output logic [1:0]  write_way,
  output logic [7:0]  write_index,
  output logic [47:0] write_key,
  output logic [7:0]  write_vc_index,
  output logic [5:0]  write_age,
  output vc_entry_t   write_vc_entry,

  // Flush response for the ordering controller
  output logic        response_valid,
  output logic [4:0]  response_entry,
  output logic [1:0]  response_generation
);

  localparam logic [7:0] WRITE_REG = 8'h01;
  localparam logic [7:0] READ_REG = 8'h02;
  localparam logic [7:0] INSTALL_LEARP = 8'h10;
  localparam logic [7:0] INSTALL_SHORTCUT = 8'h11;
  localparam logic [7:0] WRITE_VC = 8'h12;
  localparam logic [7:0] INVALIDATE = 8'h13;
  localparam logic [7:0] FLUSH_RESPONSE = 8'h20;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;
  logic [2:0]  word_count;
  logic [7:0]  header_opcode;
  logic [7:0]  header_tag;
  logic [11:0] word1;
  logic [31:0] word2;
  logic        accept;

  logic        finish;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [2:0]  expected_count;
  logic        malformed;
  logic        table_write;
  logic        reply_needed;
  logic        reply_valid_next;

  // Register each input word before parsing it
  assign accept = ctrl_in_valid && ctrl_in_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= accept;
      word_last <= ctrl_in_last;
      word_data <= ctrl_in_data;
    end
  end

  // Keep the header and the first payload words until the last word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
      header_opcode <= '0;
      header_tag <= '0;
      word1 <= '0;
      word2 <= '0;
    end else if (word_valid) begin
      if (word_last) begin
        word_count <= '0;
      end else if (word_count != 3'd4) begin
        word_count <= word_count + 3'd1;
      end
      if (word_count == 3'd0) begin
        header_opcode <= word_data[31:24];
        header_tag <= word_data[23:16];
      end
      if (word_count == 3'd1) begin
        word1 <= word_data[11:0];
      end
      if (word_count == 3'd2) begin
        word2 <= word_data;
      end
    end
  end

  // Check the opcode and the length at the last word
  assign finish = word_valid && word_last;
  assign opcode = (word_count == 3'd0) ? word_data[31:24] : header_opcode;
  assign tag = (word_count == 3'd0) ? word_data[23:16] : header_tag;

  always_comb begin
    case (opcode)
      WRITE_REG: expected_count = 3'd2;
      READ_REG: expected_count = 3'd1;
      INSTALL_LEARP: expected_count = 3'd3;
      INSTALL_SHORTCUT: expected_count = 3'd3;
      WRITE_VC: expected_count = 3'd3;
      INVALIDATE: expected_count = 3'd1;
      FLUSH_RESPONSE: expected_count = 3'd1;
      default: expected_count = 3'd7;
    endcase
  end

  assign malformed = word_count != expected_count;
  assign table_write = opcode == INSTALL_LEARP || opcode == INSTALL_SHORTCUT || opcode == WRITE_VC || opcode == INVALIDATE;

  // Access a register
  assign register_write = finish && !malformed && opcode == WRITE_REG;
  assign register_word = (opcode == READ_REG) ? word_data[11:2] : word1[11:2];
  assign register_write_data = word_data[15:0];

  // Reply to malformed packets, register accesses and refused table writes
  assign reply_needed = finish && (malformed || opcode == WRITE_REG || opcode == READ_REG || (table_write && write_busy));
  assign reply_valid_next = reply_needed || (reply_valid && !reply_taken);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reply_valid <= 1'b0;
      reply_read <= 1'b0;
      reply_tag <= '0;
      reply_status <= STATUS_OK;
      reply_data <= '0;
    end else if (reply_needed) begin
      reply_valid <= 1'b1;
      reply_read <= !malformed && opcode == READ_REG;
      reply_tag <= tag;
      reply_status <= malformed ? STATUS_MALFORMED : (table_write ? STATUS_BUSY : STATUS_OK);
      reply_data <= register_read_data;
    end else if (reply_taken) begin
      reply_valid <= 1'b0;
    end
  end

  // Take a word only while a reply to it would find the reply register free
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_in_ready <= 1'b0;
    end else begin
      ctrl_in_ready <= tables_ready && !reply_valid_next && !(accept && ctrl_in_last);
    end
  end

  // Hand a table write to the holding register
  assign write_load = finish && !malformed && table_write && !write_busy;
  assign write_tag = tag;
  assign write_vc = opcode == WRITE_VC;
  assign write_install = opcode == INSTALL_LEARP || opcode == INSTALL_SHORTCUT;
  assign write_shortcut = opcode == INSTALL_SHORTCUT || (opcode == INVALIDATE && word_data[16]);

  always_comb begin
    write_way = word1[9:8];
    write_index = word1[7:0];
    write_key = {word2, word_data[31:16]};
    write_vc_index = word_data[15:8];
    case (opcode)
      INSTALL_SHORTCUT: begin
        write_way = {1'b0, word1[8]};
        write_key = {16'h0000, word2};
        write_vc_index = word_data[7:0];
      end
      WRITE_VC: begin
        write_vc_index = word1[7:0];
      end
      INVALIDATE: begin
        write_way = {word_data[9] && !word_data[16], word_data[8]};
        write_index = word_data[7:0];
      end
      default: begin
      end
    endcase
  end

  assign write_age = word_data[5:0];
  assign write_vc_entry.vpi = word2[31:20];
  assign write_vc_entry.vci = word2[19:4];
  assign write_vc_entry.encapsulation = word2[3:2];
  assign write_vc_entry.lec_id = word_data[15:0];
  assign write_vc_entry.uplink = word2[1:0];

  // Pass a flush response on in the next cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_entry <= '0;
      response_generation <= '0;
    end else begin
      response_valid <= finish && !malformed && opcode == FLUSH_RESPONSE;
      response_entry <= word_data[4:0];
      response_generation <= word_data[9:8];
    end
  end

endmodule
