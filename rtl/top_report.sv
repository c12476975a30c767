module top_report import bsp_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        status_request,
  input  logic [1:0]  state,
  input  logic        acq_on,
  input  logic [2:0]  scan_step,
  input  logic [2:0]  origin_x,
  input  logic [2:0]  origin_y,
  input  logic [15:0] steer_az,
  input  logic [15:0] steer_el,
  input  logic [15:0] err_az,
  input  logic [15:0] err_el,

  input  logic        read_request,
  input  logic [7:0]  read_addr,
  input  logic [15:0] read_data,

  input  logic        pk_req,
  input  logic        pk_valid,
  input  logic [31:0] pk_data,
  input  logic        pk_last,
  output logic        pk_grant,
  output logic        pk_drop,

  output logic        rpt_valid,
  output logic        rpt_last,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  output logic [15:0] rpt_drops
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] SNAPSHOT = 2'd1;
  localparam logic [1:0] PEAK = 2'd2;

  logic             status_wait;
  logic             read_wait;
  logic [7:0]       read_addr_held;
  logic [15:0]      read_data_held;
  logic [1:0]       writer;
  logic [1:0]       word;
  logic [63:0]      snapshot;
  logic [7:0]       status_drops;
  logic [7:0]       read_drops;

  logic [15:0][32:0] fifo;
  logic [4:0]       write_ptr;
  logic [4:0]       commit_ptr;
  logic [4:0]       fetch_ptr;

  logic [4:0]       used;
  logic             room_status;
  logic             room_read;
  logic             room_peak;
  logic             grant_status;
  logic             grant_read;
  logic             grant_peak;
  logic             drop_status;
  logic             drop_read;
  logic             drop_peak;
  logic             read_done;
  logic             write_en;
  logic             write_last;
  logic [31:0]      write_data;
  logic             discard;
  logic             take;
  logic             fetch;

  // room, counting the word in the output register
  assign used = write_ptr - fetch_ptr + 5'(rpt_valid);
  assign room_status = used <= 5'd13;
  assign room_read = used <= 5'd14;
  assign room_peak = used <= 5'd7;

  // grant in priority order when no source writes
  always_comb begin
    grant_status = 1'b0;
    grant_read = 1'b0;
    grant_peak = 1'b0;
    drop_status = 1'b0;
    drop_read = 1'b0;
    drop_peak = 1'b0;
    if (writer == NONE) begin
      if (status_wait) begin
        grant_status = room_status;
        drop_status = ~room_status;
      end else if (read_wait) begin
        grant_read = room_read;
        drop_read = ~room_read;
      end else if (pk_req && !pk_drop) begin
        grant_peak = room_peak;
        drop_peak = ~room_peak;
      end
    end
  end

  assign read_done = grant_read | drop_read;

  // message words, later words from the snapshot taken at word 0
  always_comb begin
    write_en = 1'b0;
    write_last = 1'b0;
    write_data = snapshot[31:0];
    if (grant_status) begin
      write_en = 1'b1;
      write_data = {4'd2, state, acq_on, scan_step, origin_y, origin_x, 16'd0};
    end else if (grant_read) begin
      write_en = 1'b1;
      write_data = {4'd3, 20'd0, read_addr_held};
    end else if (writer == SNAPSHOT) begin
      write_en = 1'b1;
      write_last = word == 2'd2;
      if (word == 2'd1) begin
        write_data = snapshot[63:32];
      end
    end else if (writer == PEAK) begin
      write_en = pk_valid;
      write_last = pk_last;
      write_data = pk_data;
    end
  end

  // a power-off drops the peak message being written
  assign discard = (writer == PEAK) & ~acq_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer <= NONE;
      word <= '0;
      snapshot <= '0;
      pk_grant <= 1'b0;
      pk_drop <= 1'b0;
    end else begin
      pk_grant <= grant_peak;
      pk_drop <= drop_peak;
      if (grant_status) begin
        writer <= SNAPSHOT;
        word <= 2'd1;
        snapshot <= {steer_az, steer_el, err_az, err_el};
      end else if (grant_read) begin
        writer <= SNAPSHOT;
        word <= 2'd2;
        snapshot[31:0] <= {16'd0, read_data_held};
      end else if (grant_peak) begin
        writer <= PEAK;
      end else if ((write_en && write_last) || discard) begin
        writer <= NONE;
      end else if (writer == SNAPSHOT) begin
        word <= word + 2'd1;
      end
    end
  end

  // waiting messages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wait <= 1'b0;
      read_wait <= 1'b0;
      read_addr_held <= '0;
      read_data_held <= '0;
      status_drops <= '0;
      read_drops <= '0;
    end else begin
      status_wait <= (status_wait & ~grant_status & ~drop_status) | status_request;
      if (read_request && (!read_wait || read_done)) begin
        read_wait <= 1'b1;
        read_addr_held <= read_addr;
        read_data_held <= read_data;
      end else if (read_done) begin
        read_wait <= 1'b0;
      end
      if (drop_status && status_drops != 8'hff) begin
        status_drops <= status_drops + 8'd1;
      end
      if ((drop_read || (read_request && read_wait && !read_done)) && read_drops != 8'hff) begin
        read_drops <= read_drops + 8'd1;
      end
    end
  end

  assign rpt_drops = {read_drops, status_drops};

  // message fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
      write_ptr <= '0;
      commit_ptr <= '0;
    end else begin
      if (write_en) begin
        fifo[write_ptr[3:0]] <= {write_last, write_data};
        write_ptr <= write_ptr + 5'd1;
        if (write_last) begin
          commit_ptr <= write_ptr + 5'd1;
        end
      end else if (discard) begin
        write_ptr <= commit_ptr;
      end
    end
  end

  // output register in front of the fifo head
  assign take = rpt_valid & rpt_ready;
  assign fetch = (~rpt_valid | take) & (fetch_ptr != commit_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_data <= '0;
    end else begin
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 5'd1;
        {rpt_last, rpt_data} <= fifo[fetch_ptr[3:0]];
      end
      if (fetch) begin
        rpt_valid <= 1'b1;
      end else if (take) begin
        rpt_valid <= 1'b0;
      end
    end
  end

endmodule
