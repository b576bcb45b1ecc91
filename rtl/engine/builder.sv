module builder
  import dba_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // lanes
  input  logic [LANES-1:0]              dispatch_take,
  input  dispatch_t                     dispatch,
  input  logic [LANES-1:0]              pass3_start,
  input  logic [LANES-1:0]              record_valid,
  input  record_t [LANES-1:0]           record,
  input  logic [LANES-1:0]              done,
  input  logic [LANES-1:0][15:0]        done_map_end,
  input  logic [LANES-1:0][9:0]         done_count,

  // streamers
  output logic [PORTS-1:0]              port_pass3,
  output logic [PORTS-1:0]              build_half,
  output logic [PORTS-1:0][1:0][9:0]    written,
  output logic [PORTS-1:0][1:0]         complete,
  input  logic [PORTS-1:0]              read_enable,
  input  logic [LINKS-1:0][9:0]         read_address,
  output logic [PORTS-1:0][63:0]        read_data,

  // statistics, one event per lane
  output logic [LANES-1:0]              map_built,
  output port_t [LANES-1:0]             map_built_port,
  output logic [LANES-1:0][15:0]        idle_words,
  output logic [LANES-1:0][15:0]        granted_words
);

  // input registers
  logic [LANES-1:0]       take_in;
  port_t                  take_port_in;
  logic [7:0]             take_overhead_in;
  logic [15:0]            take_capacity_in;
  logic [LANES-1:0]       pass3_in;
  logic [LANES-1:0]       record_valid_in;
  record_t [LANES-1:0]    record_in;
  logic [LANES-1:0]       done_in;
  logic [LANES-1:0][15:0] done_end_in;
  logic [LANES-1:0][9:0]  done_count_in;

  always_ff @(posedge clk) begin
    take_in          <= rst ? '0 : dispatch_take;
    pass3_in         <= rst ? '0 : pass3_start;
    record_valid_in  <= rst ? '0 : record_valid;
    done_in          <= rst ? '0 : done;
    take_port_in     <= dispatch.port;
    take_overhead_in <= dispatch.port_config.overhead;
    take_capacity_in <= dispatch.port_config.capacity;
    record_in        <= record;
    done_end_in      <= done_map_end;
    done_count_in    <= done_count;
  end

  // per-port map state
  logic [PORTS-1:0] standing;
  logic [PORTS-1:0] write_half;

  assign build_half = ~standing;

  // lane timelines
  port_t [LANES-1:0]       lane_port;
  logic [LANES-1:0]        lane_half;
  logic [LANES-1:0][7:0]   lane_overhead;
  logic [LANES-1:0][15:0]  lane_capacity;
  logic [LANES-1:0][15:0]  lane_time;
  logic [LANES-1:0][9:0]   lane_count;
  logic [LANES-1:0][15:0]  lane_granted;
  logic [LANES-1:0]        lane_first;

  logic [LANES-1:0]        write_valid;
  port_t [LANES-1:0]       write_port;
  logic [LANES-1:0][PORTS-1:0][63:0] write_payload;
  logic [LANES-1:0]        finish_valid;
  port_t [LANES-1:0]       finish_port;
  logic [LANES-1:0][15:0]  finish_time;
  logic [LANES-1:0]        pass3_valid;
  port_t [LANES-1:0]       pass3_port;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] start, time_next, granted_next;
    logic [9:0]  count_next;

    // the overhead goes before the first record of every ONU and of the map
    always_comb begin
      start        = lane_time[l] + ((lane_first[l] || record_in[l].first_of_onu) ? 16'(lane_overhead[l]) : 16'd0);
      time_next    = lane_time[l];
      count_next   = lane_count[l];
      granted_next = lane_granted[l];
      if (record_valid_in[l]) begin
        time_next    = start + record_in[l].size;
        count_next   = lane_count[l] + 10'd1;
        granted_next = lane_granted[l] + record_in[l].size;
      end
    end

    // Each lane keeps a payload register per port that is zero unless the lane writes that port, so
    // a port takes the OR of four registers instead of a four-way multiplexer. The zeroing is the
    // flip-flop's own reset.
    always_ff @(posedge clk)
      for (int p = 0; p < PORTS; p++)
        write_payload[l][p] <= (record_valid_in[l] && !take_in[l] && lane_port[l] == port_t'(p))
                               ? {record_in[l].alloc_id, record_in[l].burst_profile, record_in[l].report_request,
                                  record_in[l].poll, record_in[l].slot, 5'd0, start, record_in[l].size}
                               : '0;

    // the statistics event follows the completion of the map by two cycles
    always_ff @(posedge clk) begin
      map_built[l] <= finish_valid[l] && !rst;
      if (finish_valid[l])
        idle_words[l] <= lane_capacity[l] - finish_time[l];
    end

    always_ff @(posedge clk) begin
      write_valid[l]   <= 1'b0;
      finish_valid[l]  <= 1'b0;
      pass3_valid[l]   <= 1'b0;

      if (take_in[l]) begin
        lane_port[l]     <= take_port_in;
        lane_half[l]     <= ~standing[take_port_in];
        lane_overhead[l] <= take_overhead_in;
        lane_capacity[l] <= take_capacity_in;
        lane_time[l]     <= '0;
        lane_count[l]    <= '0;
        lane_granted[l]  <= '0;
        lane_first[l]    <= 1'b1;
      end else begin
        lane_time[l]    <= time_next;
        lane_count[l]   <= count_next;
        lane_granted[l] <= granted_next;
        if (record_valid_in[l])
          lane_first[l] <= 1'b0;

        write_valid[l] <= record_valid_in[l];
        write_port[l]  <= lane_port[l];

        finish_valid[l] <= done_in[l];
        finish_port[l]  <= lane_port[l];
        if (done_in[l]) begin
          finish_time[l]    <= time_next;
          granted_words[l]  <= granted_next;
          map_built_port[l] <= lane_port[l];
        end

        pass3_valid[l] <= pass3_in[l];
        pass3_port[l]  <= lane_port[l];
      end

      if (rst) begin
        write_valid[l]  <= 1'b0;
        finish_valid[l] <= 1'b0;
        pass3_valid[l]  <= 1'b0;
      end
    end

`ifndef SYNTHESIS
    // the lane's own count and map end must agree with the timeline
    always_ff @(posedge clk)
      if (!rst && done_in[l] && !take_in[l])
        assert (done_count_in[l] == count_next && done_end_in[l] == time_next)
          else $error("builder: lane %0d done with count %0d end %0d, timeline has %0d and %0d",
                      l, done_count_in[l], done_end_in[l], count_next, time_next);
`endif
  end

  // port writes and map completion
  logic [PORTS-1:0]        memory_write;
  logic [PORTS-1:0][8:0]   write_index;
  logic [PORTS-1:0][9:0]   memory_address;
  logic [PORTS-1:0][63:0]  memory_data;
  logic [PORTS-1:0]        finish_port_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        hit, finish;
    logic [63:0] payload;

    always_comb begin
      hit     = 1'b0;
      finish  = 1'b0;
      payload = '0;
      for (int l = 0; l < LANES; l++) begin
        hit     = hit || (write_valid[l] && write_port[l] == port_t'(p));
        finish  = finish || (finish_valid[l] && finish_port[l] == port_t'(p));
        payload = payload | write_payload[l][p];
      end
    end

    always_ff @(posedge clk) begin
      memory_write[p]      <= hit;
      memory_address[p]    <= {write_half[p], write_index[p]};
      if (hit)
        write_index[p] <= write_index[p] + 9'd1;
      memory_data[p]       <= payload;
      finish_port_valid[p] <= finish;

      // written counts follow the RAM write itself, so a streamer never reads ahead of it
      if (memory_write[p])
        written[p][memory_address[p][9]] <= memory_address[p][8:0] + 10'd1;
      if (finish_port_valid[p])
        complete[p][write_half[p]] <= 1'b1;

      for (int l = 0; l < LANES; l++) begin
        if (take_in[l] && take_port_in == port_t'(p)) begin
          write_half[p]             <= ~standing[p];
          write_index[p]            <= '0;
          written[p][~standing[p]]  <= '0;
          complete[p][~standing[p]] <= 1'b0;
        end
        if (done_in[l] && !take_in[l] && lane_port[l] == port_t'(p))
          standing[p] <= lane_half[l];
      end

      if (rst) begin
        standing[p]          <= 1'b0;
        write_half[p]        <= 1'b1;
        written[p]           <= '0;
        complete[p]          <= '0;
        memory_write[p]      <= 1'b0;
        finish_port_valid[p] <= 1'b0;
      end
    end

    map_ram ram (
      .clk           (clk),
      .write_enable  (memory_write[p]),
      .write_address (memory_address[p]),
      .write_data    (memory_data[p]),
      .read_enable   (read_enable[p]),
      .read_address  (read_address[p / 4]),
      .read_data     (read_data[p])
    );
  end

  // pass 3 start per port
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      port_pass3[p] <= 1'b0;
      for (int l = 0; l < LANES; l++)
        if (pass3_valid[l] && pass3_port[l] == port_t'(p))
          port_pass3[p] <= !rst;
    end

endmodule
