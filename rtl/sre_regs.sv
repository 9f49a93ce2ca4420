// AHB-Lite slave of the register port on the fabric clock.
module sre_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_ready,
  input  logic        link_busy,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic        done_ok,
  input  logic [31:0] done_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_0100;

  localparam logic [1:0] WORD_SCRATCH = 2'd1;
  localparam logic [1:0] WORD_LINK    = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FABRIC,
    PHASE_ISSUE,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  phase_t      phase;
  phase_t      access_phase;  // data phase of the transfer now in its address phase
  logic        access_write;
  logic [7:0]  access_word;   // haddr[9:2] of the data phase
  logic [31:0] scratch;
  logic [31:0] core_rdata;

  // ADDRESS PHASE DECODE
  logic start;
  logic word_access;
  logic fabric_space;
  logic fabric_legal;
  logic core_space;

  assign start = hsel && htrans[1] && hready;
  assign word_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign fabric_space = (haddr[11:4] == 8'h00) && (haddr[3:2] != 2'b11);
  assign fabric_legal = fabric_space && (!hwrite || haddr[3:2] == WORD_SCRATCH);
  assign core_space = haddr[11:8] == 4'h1;

  always_comb begin
    access_phase = PHASE_IDLE;
    if (start) begin
      if (word_access && fabric_legal) begin
        access_phase = PHASE_FABRIC;
      end else if (word_access && core_space && core_ready) begin
        access_phase = PHASE_ISSUE;
      end else begin
        access_phase = PHASE_ERROR_FIRST;
      end
    end
  end

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_ISSUE: begin
          if (!core_ready) begin
            phase <= PHASE_ERROR_FIRST;
          end else if (!link_busy) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (done) begin
            phase <= done_ok ? PHASE_DONE : PHASE_ERROR_FIRST;
          end
        end
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_LAST;
        end
        default: begin
          phase <= access_phase;
        end
      endcase
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge hclk) begin
    if (start) begin
      access_write <= hwrite;
      access_word <= haddr[9:2];
    end
    if (phase == PHASE_WAIT && done) begin
      core_rdata <= done_rdata;
    end
  end

  // FABRIC-SIDE REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      scratch <= '0;
    end else if (phase == PHASE_FABRIC && access_write) begin
      scratch <= hwdata;
    end
  end

  // CORE-SIDE REQUEST
  assign req = (phase == PHASE_ISSUE) && core_ready && !link_busy;
  assign req_write = access_write;
  assign req_addr = access_word;
  assign req_wdata = hwdata;

  // RESPONSE
  assign hreadyout = (phase == PHASE_IDLE) || (phase == PHASE_FABRIC) ||
                     (phase == PHASE_DONE) || (phase == PHASE_ERROR_LAST);
  assign hresp = (phase == PHASE_ERROR_FIRST) || (phase == PHASE_ERROR_LAST);

  always_comb begin
    if (phase == PHASE_DONE) begin
      hrdata = core_rdata;
    end else begin
      case (access_word[1:0])
        WORD_SCRATCH: hrdata = scratch;
        WORD_LINK:    hrdata = {31'd0, core_ready};
        default:      hrdata = BLOCK_ID;
      endcase
    end
  end

endmodule
