// March C- test of the action table.
// A request closes the key port and waits twelve cycles for the packets in
// flight to leave the pipeline. The test then takes the table's port for 1,280
// operations (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) and
// checks each read in the next cycle. The outcome holds until the request is
// withdrawn, and the table is left all zeros.
module pfe_sram_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_run,
  input  logic [63:0] ram_rdata,
  output logic        idle,
  output logic        active,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic        bist_done,
  output logic        bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    DONE
  } state_t;

  // The drain counts the address from 0 to 10, so the first operation is
  // sampled by the table at the twelfth edge after the request.
  localparam logic [6:0] DRAIN_LAST = 7'd10;
  localparam logic [6:0] LAST_WORD = 7'd127;
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [6:0] address;
  logic       single;
  logic       descending;
  logic       operate;
  logic       reading;
  logic       checking;
  logic       expected;
  logic       mismatch;

  // Operation of the current cycle
  assign single = (element == FIRST_ELEMENT) | (element == LAST_ELEMENT);
  assign operate = (state == MARCH) & (element != FINISH);
  assign reading = operate & ~ram_we;

  assign ram_ce = operate;
  assign ram_we = (element == FIRST_ELEMENT) | second;
  assign ram_addr = descending ? ~address : address;
  assign ram_wdata = {64{element[0]}};

  // Sequence. The direction is a register of its own, so the table address
  // leaves a flop through one XOR and the port mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          address <= '0;
          if (bist_run) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (address == DRAIN_LAST) begin
            state <= MARCH;
            element <= FIRST_ELEMENT;
            descending <= 1'b0;
            second <= 1'b0;
            address <= '0;
          end else begin
            address <= address + 7'd1;
          end
        end
        MARCH: begin
          if (element == FINISH) begin
            state <= DONE;
            bist_done <= 1'b1;
          end else if (single || second) begin
            second <= 1'b0;
            address <= address + 7'd1;
            if (address == LAST_WORD) begin
              element <= element + 3'd1;
              descending <= (element == 3'd2) | (element == 3'd3);
            end
          end else begin
            second <= 1'b1;
          end
        end
        DONE: begin
          if (!bist_run) begin
            state <= IDLE;
            bist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read check, one cycle after the read
  assign mismatch = ram_rdata != {64{expected}};

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
    end else begin
      checking <= reading;
    end
  end

  always_ff @(posedge clk) begin
    expected <= ~element[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else if (state == DRAIN && address == DRAIN_LAST) begin
      bist_fail <= 1'b0;
    end else if (checking && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  assign idle = state == IDLE;
  assign active = state == MARCH;

endmodule
