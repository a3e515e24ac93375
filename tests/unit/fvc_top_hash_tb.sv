// Unit bench of the key hash against a bit-serial CRC reference.
`timescale 1ns/1ps
module fvc_top_hash_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [319:0] in_key = '0;
  logic [23:0]  in_handle = '0;
  logic [13:0]  in_length = '0;
  logic         count_valid;
  logic [6:0]   count_class;
  logic [13:0]  count_length;
  logic         out_valid;
  logic [63:0]  out_signature;
  logic [23:0]  out_handle;
  logic [6:0]   out_class;

  always #0.5 clk = ~clk;

  fvc_hash dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_key        (in_key),
    .in_handle     (in_handle),
    .in_length     (in_length),
    .count_valid   (count_valid),
    .count_class   (count_class),
    .count_length  (count_length),
    .out_valid     (out_valid),
    .out_signature (out_signature),
    .out_handle    (out_handle),
    .out_class     (out_class)
  );

  // BIT-SERIAL REFERENCE
  function automatic logic [31:0] serial_crc(input logic [319:0] key, input logic [31:0] poly);
    logic [31:0] crc;
    logic        feedback;
    crc = '1;
    for (int i = 319; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ poly;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] reference(input logic [319:0] key);
    return {serial_crc(key, 32'h1EDC6F41), serial_crc(key, 32'h04C11DB7)};
  endfunction

  // Byte-wise CRC-32/MPEG-2 of "123456789" is 0x0376E6E7; this checks the reference itself.
  function automatic logic [31:0] mpeg2_check();
    logic [31:0] crc;
    logic [7:0]  text [9];
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc = '1;
    for (int b = 0; b < 9; b++) begin
      for (int i = 7; i >= 0; i--) begin
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ text[b][i]) ? 32'h04C11DB7 : 32'h0);
      end
    end
    return crc;
  endfunction

  // STIMULUS AND CHECK
  logic [319:0] sent_key [$];
  logic [23:0]  sent_handle [$];
  logic [13:0]  sent_length [$];
  int           checked = 0;
  int           errors = 0;
  int           counted = 0;

  initial begin
    if (mpeg2_check() != 32'h0376E6E7) begin
      $error("reference CRC wrong: %h", mpeg2_check());
      errors++;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      @(posedge clk);
      #0.1;
      in_valid = ($urandom_range(3) != 0);
      for (int w = 0; w < 10; w++) begin
        in_key[w*32 +: 32] = $urandom();
      end
      case (n)
        0: in_key = '0;
        1: in_key = '1;
        2: in_key = 320'd1;
        3: in_key = {1'b1, 319'd0};
        default: ;
      endcase
      in_handle = 24'($urandom());
      in_length = 14'($urandom());
    end
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
    repeat (6) @(posedge clk);
    if (sent_key.size() != 0) begin
      $error("%0d keys without a signature", sent_key.size());
      errors++;
    end
    $display("hash: %0d signatures checked, %0d counter hand-offs, %0d errors", checked, counted, errors);
    if (errors == 0 && checked > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  logic [13:0] count_expected [$];
  logic [6:0]  class_expected [$];

  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      sent_key.push_back(in_key);
      sent_handle.push_back(in_handle);
      sent_length.push_back(in_length);
      count_expected.push_back(in_length);
      class_expected.push_back(in_key[310:304]);
    end
    if (rst_n && count_valid) begin
      if (count_length !== count_expected[0] || count_class !== class_expected[0]) begin
        $error("counter hand-off wrong");
        errors++;
      end
      void'(count_expected.pop_front());
      void'(class_expected.pop_front());
      counted++;
    end
    if (rst_n && out_valid) begin
      if (out_signature !== reference(sent_key[0])) begin
        $error("signature %h, expected %h", out_signature, reference(sent_key[0]));
        errors++;
      end
      if (out_handle !== sent_handle[0] || out_class !== sent_key[0][310:304]) begin
        $error("handle or class wrong");
        errors++;
      end
      void'(sent_key.pop_front());
      void'(sent_handle.pop_front());
      void'(sent_length.pop_front());
      checked++;
    end
  end

endmodule
