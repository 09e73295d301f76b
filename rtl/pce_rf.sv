// Tile register file

module pce_rf (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        rot0_write_valid,
  input  logic [4:0]  rot0_write_address,
  input  logic [31:0] rot0_write_data,
  input  logic        rot1_write_valid,
  input  logic [4:0]  rot1_write_address,
  input  logic [31:0] rot1_write_data,
  input  logic        bnd_write_valid,
  input  logic [4:0]  bnd_write_address,
  input  logic [31:0] bnd_write_data,

  input  logic [4:0]  rot0_read_address,
  output logic [31:0] rot0_read_data,
  input  logic [4:0]  rot1_read_address,
  output logic [31:0] rot1_read_data,
  input  logic [4:0]  bnd_read_address,
  output logic [31:0] bnd_read_data,
  input  logic [4:0]  result_read_address,
  output logic [31:0] result_read_data
);

  localparam int ENTRIES = 25;

  logic [31:0] entry [ENTRIES];
  logic [ENTRIES-1:0] rot0_hit;
  logic [ENTRIES-1:0] rot1_hit;
  logic [ENTRIES-1:0] bnd_hit;
  logic [ENTRIES-1:0] rot0_select;
  logic [ENTRIES-1:0] rot1_select;
  logic [ENTRIES-1:0] bnd_select;
  logic [ENTRIES-1:0] result_select;

  // decode the ports
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rot0_hit[e] = rot0_write_valid && rot0_write_address == 5'(e);
      rot1_hit[e] = rot1_write_valid && rot1_write_address == 5'(e);
      bnd_hit[e] = bnd_write_valid && bnd_write_address == 5'(e);
      rot0_select[e] = rot0_read_address == 5'(e);
      rot1_select[e] = rot1_read_address == 5'(e);
      bnd_select[e] = bnd_read_address == 5'(e);
      result_select[e] = result_read_address == 5'(e);
    end
  end

  // store the entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clock;
    logic [31:0] entry_next;
    logic [31:0] value;

    assign entry_next = ({32{rot0_hit[e]}} & rot0_write_data)
                      | ({32{rot1_hit[e]}} & rot1_write_data)
                      | ({32{bnd_hit[e]}} & bnd_write_data);

    pce_cgate u_gate (
      .clk(clk),
      .enable(rot0_hit[e] | rot1_hit[e] | bnd_hit[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= entry_next;
    end

    assign entry[e] = value;
  end

  // Read through flat AND-OR trees. An address of 25 or more selects no entry
  // and reads zero, which stands in for a structurally zero operand.
  always_comb begin
    rot0_read_data = '0;
    rot1_read_data = '0;
    bnd_read_data = '0;
    result_read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      rot0_read_data = rot0_read_data | ({32{rot0_select[e]}} & entry[e]);
      rot1_read_data = rot1_read_data | ({32{rot1_select[e]}} & entry[e]);
      bnd_read_data = bnd_read_data | ({32{bnd_select[e]}} & entry[e]);
      result_read_data = result_read_data | ({32{result_select[e]}} & entry[e]);
    end
  end

  // Check the write ports once their valids are known, because the file has
  // no reset and the unit outputs are unknown until the first reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      assert ($isunknown({rot0_hit, rot1_hit, bnd_hit}) || 32'(rot0_hit[e]) + 32'(rot1_hit[e]) + 32'(bnd_hit[e]) <= 1)
        else $error("pce_rf: entry %0d written by two ports in one cycle", e);
    end
  end

endmodule
