module tr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        compute_reset_n,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  state_t state;
  state_t state_next;
  logic   compute_ready;
  logic   acknowledge_cleared;
  logic   acknowledge_synced;
  logic   transfer;
  logic   refused;

  // handshake synchronizers
  tr_sync u_compute_reset_sync (
    .clk      (hclk),
    .data_in  (compute_reset_n),
    .data_out (compute_ready)
  );

  // the and clears the synchronizer during hresetn, which the wrapper cannot do
  assign acknowledge_cleared = acknowledge & hresetn;

  tr_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge_cleared),
    .data_out (acknowledge_synced)
  );

  // address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_hreadyout & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign refused = ~compute_ready | (ahb_hsize > 3'b010) | (ahb_hwrite & (ahb_hsize != 3'b010));

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (refused) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!compute_ready) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_synced) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (acknowledge_synced) begin
          state_next = IDLE;
        end else if (!compute_ready) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      request <= state_next == WAIT;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // held words, never reset
  always_ff @(posedge hclk) begin
    if (hresetn && transfer && !refused) begin
      request_address <= ahb_haddr;
      request_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && state == REQUEST && state_next == WAIT && request_write) begin
      request_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && state == WAIT && acknowledge_synced && !request_write) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
