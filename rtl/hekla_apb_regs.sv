module hekla_apb_regs (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:2]      paddr,
  input  logic [8:0]       pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  output logic [17:0]      image,
  output logic             image_written,
  input  logic             config_busy,

  output logic             snapshot_request,
  input  logic             snapshot_busy,
  input  logic             snapshot_load,
  input  logic [8:0][15:0] snapshot_counts,
  input  logic             snapshot_sync_lost,
  input  logic             snapshot_configured
);

  localparam logic [9:0] CTRL      = 10'd0;
  localparam logic [9:0] THRESHOLD = 10'd1;
  localparam logic [9:0] GATE      = 10'd2;
  localparam logic [9:0] STATUS    = 10'd3;
  localparam logic [9:0] SNAPSHOT  = 10'd4;
  localparam logic [9:0] COUNTER   = 10'd8;

  logic             enable;
  logic [7:0]       threshold;
  logic [8:0]       gate;
  logic [8:0][15:0] counts;
  logic             sync_lost;
  logic             configured;

  logic [9:0]       word;
  logic [9:0]       counter_offset;
  logic             counter_hit;
  logic             mapped;
  logic             writable;
  logic             error;
  logic [15:0]      read_value;
  logic [15:0]      read_data;
  logic             write_access;

  // decode
  assign word = paddr;
  assign counter_offset = word - COUNTER;
  assign counter_hit = word >= COUNTER && counter_offset < 10'd9;
  assign mapped = word <= SNAPSHOT || counter_hit;
  assign writable = word <= GATE || word == SNAPSHOT;
  assign error = !mapped || (pwrite && !writable);

  always_comb begin
    read_value = '0;
    case (word)
      CTRL:      read_value[0] = enable;
      THRESHOLD: read_value[7:0] = threshold;
      GATE:      read_value[8:0] = gate;
      STATUS:    read_value[3:0] = {configured, snapshot_busy, config_busy, sync_lost};
      default:   ;
    endcase
    for (int i = 0; i < 9; i++) begin
      if (counter_hit && counter_offset == 10'(i)) begin
        read_value = counts[i];
      end
    end
  end

  // read data and error are registered from the address of the cycle before the access, which apb holds
  // stable. they have no reset and keep following the bus during an apb reset, because an access may
  // complete in the first cycle after it
  always_ff @(posedge pclk) begin
    read_data <= (psel && !pwrite && !error) ? read_value : '0;
    pslverr   <= psel && error;
  end

  assign prdata = {16'd0, read_data};

  assign pready = rst_n;

  // configuration registers
  assign write_access = psel && penable && pwrite && !error;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      threshold <= 8'd150;
      gate      <= 9'd128;
    end else if (write_access) begin
      case (word)
        CTRL:      enable <= pwdata[0];
        THRESHOLD: threshold <= pwdata[7:0];
        GATE:      gate <= pwdata[8:0];
        default:   ;
      endcase
    end
  end

  assign image = {enable, threshold, gate};
  assign image_written = write_access && word <= GATE;
  assign snapshot_request = write_access && word == SNAPSHOT;

  // snapshot read registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      counts     <= '0;
      sync_lost  <= 1'b0;
      configured <= 1'b0;
    end else if (snapshot_load) begin
      counts     <= snapshot_counts;
      sync_lost  <= snapshot_sync_lost;
      configured <= snapshot_configured;
    end
  end

endmodule
