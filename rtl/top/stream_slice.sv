// Stream register slice
module stream_slice #(
  parameter int WIDTH = 64,
  parameter bit PACKET_ADMISSION = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tlast,
  input  logic             s_tvalid,
  output logic             s_tready,
  output logic [WIDTH-1:0] m_tdata,
  output logic             m_tlast,
  output logic             m_tvalid,
  input  logic             m_tready,
  input  logic             m_admit
);

  logic             accept;
  logic             full;
  logic             full_next;
  logic             valid_next;
  (* keep *) logic  full_held;
  (* keep *) logic  valid_held;
  (* keep *) logic  read_taken;
  logic             ready_next;
  logic             write_index;
  logic             read_index;
  logic [WIDTH-1:0] entry_data [2];
  logic             entry_last [2];

  // Two entries, written and read in turn. The output reads the entry that
  // read_index names, so m_tready reaches only the control registers below
  // and not the payload, which keeps its hold path at the pins short.
  assign accept = s_tvalid && s_tready;

  // Occupancy after this cycle
  // Each term is worked out for a held output beat first and then takes
  // m_tready in one last gate. The ready input then has paths of the same
  // depth to every register it reaches, so hold padding at the pin costs
  // its setup the least.
  assign full_held = full || (accept && m_tvalid);
  assign valid_held = full || accept || m_tvalid;
  assign read_taken = read_index ^ m_tvalid;
  assign full_next = full_held && !m_tready;
  assign valid_next = m_tready ? full || accept : valid_held;

  // Input side
  // With packet admission the input opens between packets only while the
  // slice is empty and the unit behind it admits a packet (m_admit), and it
  // closes after each last beat, so a packet is taken at the pins only once
  // the unit has admitted it. m_tready only moves beats: a unit that keeps it
  // high between packets takes a header in the cycle after the pins did,
  // even if it no longer admits one.
  if (PACKET_ADMISSION) begin : g_packet
    logic in_packet;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_packet <= 1'b0;
      end else if (accept) begin
        in_packet <= !s_tlast;
      end
    end

    assign ready_next = (accept ? !s_tlast : in_packet)
      ? !full_next
      : !accept && !full && !m_tvalid && m_admit;
  end else begin : g_stream
    logic unused_admit;

    assign unused_admit = m_admit;
    assign ready_next = !full_next;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
      full <= 1'b0;
      m_tvalid <= 1'b0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      s_tready <= ready_next;
      full <= full_next;
      m_tvalid <= valid_next;
      if (accept) begin
        write_index <= !write_index;
      end
      read_index <= m_tready ? read_taken : read_index;
    end
  end

  // Payload
  // The free entry takes the input whenever s_tready is high, so s_tvalid
  // at the pins also reaches only the control registers. A cycle without a
  // beat writes nothing that is ever read, since write_index stays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last[0] <= 1'b0;
      entry_last[1] <= 1'b0;
    end else if (s_tready) begin
      entry_last[write_index] <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (s_tready) begin
      entry_data[write_index] <= s_tdata;
    end
  end

  assign m_tdata = entry_data[read_index];
  assign m_tlast = entry_last[read_index];

endmodule
