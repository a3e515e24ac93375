// Core-side register block behind the AHB handshake.
module fvc_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [11:2] creg_addr,
  input  logic [31:0] creg_wdata,
  output logic        creg_done,
  output logic        creg_error,
  output logic [31:0] creg_rdata,
  input  logic        init_busy,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [26:0] mbist_fail_map,
  output logic        cnt_access,
  output logic        cnt_write,
  output logic        cnt_bytes,
  output logic [6:0]  cnt_index,
  output logic [63:0] cnt_wdata,
  input  logic        cnt_done,
  input  logic [63:0] cnt_rdata,
  output logic        ctx_access,
  output logic        ctx_write,
  output logic [6:0]  ctx_index,
  output logic [63:0] ctx_wdata,
  input  logic        ctx_done,
  input  logic [63:0] ctx_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4656_4301;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    FINISH
  } csr_state_t;

  // ACCESS REGISTERS

  csr_state_t  state_q;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] hold_q;    // low word of the next 64-bit write
  logic [63:0] sample_q;  // last 64-bit read

  logic        table_hit;
  logic        table_high;
  logic        table_busy;
  logic        table_start;
  logic        is_ctrl;
  logic        is_status;
  logic        is_fail;
  logic        is_id;
  logic [31:0] register_rdata;
  logic        table_done;
  logic [63:0] table_rdata;

  logic        cnt_access_q;
  logic        ctx_access_q;
  logic        table_write_q;
  logic [63:0] table_wdata_q;
  logic [6:0]  table_index_q;
  logic        cnt_bytes_q;
  logic        mbist_start_q;
  logic        creg_done_q;
  logic        creg_error_q;
  logic [31:0] creg_rdata_q;

  // ADDRESS DECODE

  assign table_hit = addr_q[11:10] != 2'b00;
  assign table_high = addr_q[2];
  assign table_busy = init_busy || mbist_busy;
  assign table_start = state_q == DECODE && table_hit && !table_busy && (table_high == write_q);
  assign is_ctrl = addr_q == 10'h000;
  assign is_status = addr_q == 10'h001;
  assign is_fail = addr_q == 10'h002;
  assign is_id = addr_q == 10'h003;

  always_comb begin
    register_rdata = '0;
    if (is_status) begin
      register_rdata[0] = !init_busy && !mbist_busy;
      register_rdata[1] = mbist_busy;
      register_rdata[2] = mbist_done;
      register_rdata[3] = mbist_pass;
    end
    if (is_fail) begin
      register_rdata[26:0] = mbist_fail_map;
    end
    if (is_id) begin
      register_rdata = ID_VALUE;
    end
  end

  assign table_done = addr_q[11:10] == 2'b11 ? ctx_done : cnt_done;
  assign table_rdata = addr_q[11:10] == 2'b11 ? ctx_rdata : cnt_rdata;

  // ACCESS SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (creg_valid) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (table_start) begin
            state_q <= TABLE;
          end else begin
            state_q <= IDLE;
          end
        end
        TABLE: begin
          if (table_done) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && creg_valid) begin
      write_q <= creg_write;
      addr_q <= creg_addr;
      wdata_q <= creg_wdata;
    end
  end

  // TABLE REQUEST

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_access_q <= 1'b0;
      ctx_access_q <= 1'b0;
    end else if (table_start) begin
      cnt_access_q <= addr_q[11:10] != 2'b11;
      ctx_access_q <= addr_q[11:10] == 2'b11;
    end else if (state_q == TABLE && table_done) begin
      cnt_access_q <= 1'b0;
      ctx_access_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_write_q <= write_q;
      table_wdata_q <= {wdata_q, hold_q};
      table_index_q <= addr_q[9:3];
      cnt_bytes_q <= addr_q[11];
    end
  end

  // HOLDING AND SAMPLE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (state_q == DECODE && table_hit && !table_busy && write_q && !table_high) begin
      hold_q <= wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else if (state_q == TABLE && table_done && !table_write_q) begin
      sample_q <= table_rdata;
    end
  end

  // MBIST START

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= state_q == DECODE && is_ctrl && write_q && wdata_q[0] && !mbist_busy;
    end
  end

  // RESPONSE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creg_done_q <= 1'b0;
      creg_error_q <= 1'b0;
      creg_rdata_q <= '0;
    end else begin
      creg_done_q <= (state_q == DECODE && !table_start) || state_q == FINISH;
      creg_error_q <= state_q == DECODE && table_hit && table_busy;
      if (state_q == DECODE && table_hit) begin
        creg_rdata_q <= table_high && !write_q && !table_busy ? sample_q[63:32] : '0;
      end else if (state_q == DECODE) begin
        creg_rdata_q <= write_q ? '0 : register_rdata;
      end else if (state_q == FINISH) begin
        creg_rdata_q <= table_write_q ? '0 : sample_q[31:0];
      end
    end
  end

  assign creg_done = creg_done_q;
  assign creg_error = creg_error_q;
  assign creg_rdata = creg_rdata_q;
  assign mbist_start = mbist_start_q;
  assign cnt_access = cnt_access_q;
  assign cnt_write = table_write_q;
  assign cnt_bytes = cnt_bytes_q;
  assign cnt_index = table_index_q;
  assign cnt_wdata = table_wdata_q;
  assign ctx_access = ctx_access_q;
  assign ctx_write = table_write_q;
  assign ctx_index = table_index_q;
  assign ctx_wdata = table_wdata_q;

endmodule
