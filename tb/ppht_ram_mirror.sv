// Write mirror of the accumulator and pixel-map SRAM models
//
// The testbench may not name a path inside the design, so the simulation models of the
// kit's RAMs under tb/macros report each write here when PPHT_RAM_MIRROR is defined. Each
// model attaches once at time 0 with its own instance path (%m), which names the same
// generate blocks in the RTL and in a partition's final netlist, and the bench reads the
// words and write counts below.
package ppht_ram_mirror;

  // Accumulator SRAMs, keyed 64 * partition + 4 * lane + bank
  localparam int ACCUM_KEYS = 256;
  // Pixel-map SRAMs, keyed by bank
  localparam int MAP_KEYS = 16;

  // Counts start at zero even where the simulator fills uninitialised variables; the words are
  // read only after the design has written them.
  logic [63:0] accum_words [0:ACCUM_KEYS - 1][0:255];
  int unsigned accum_writes [0:ACCUM_KEYS - 1] = '{default: 0};
  int accum_attached [0:ACCUM_KEYS - 1] = '{default: 0};
  logic [127:0] map_words [0:MAP_KEYS - 1][0:255];
  int unsigned map_writes [0:MAP_KEYS - 1] = '{default: 0};
  int map_attached [0:MAP_KEYS - 1] = '{default: 0};
  int unreadable = 0;
  string unreadable_path = "";

  // The number written after KEY in PATH ("u_accum" then "2", or "g_lane[" then "3"), or -1
  function automatic int number_after(string path, string key);
    int value;
    int digits;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        digits = 0;
        for (int i = start + key.len(); i < path.len(); i++) begin
          if (path[i] < "0" || path[i] > "9")
            break;
          value = 10 * value + int'(path[i] - "0");
          digits++;
        end
        if (digits > 0)
          return value;
      end
    end
    return -1;
  endfunction

  function automatic void mark_unreadable(string path);
    unreadable++;
    unreadable_path = path;
  endfunction

  // Accumulator lane SRAM: partition from u_accumP, lane from g_group[G] and g_lane[L], bank from g_bank[B]
  function automatic int attach_accum(string path);
    int partition;
    int group;
    int lane;
    int bank;
    int key;
    partition = number_after(path, "u_accum");
    group = number_after(path, "g_group[");
    lane = number_after(path, "g_lane[");
    bank = number_after(path, "g_bank[");
    if (partition < 0 || partition > 3 || group < 0 || group > 3 || lane < 0 || lane > 3 || bank < 0 || bank > 3) begin
      mark_unreadable(path);
      return -1;
    end
    key = 64 * partition + 4 * (4 * group + lane) + bank;
    accum_attached[key]++;
    accum_writes[key] = 0;
    return key;
  endfunction

  // Pixel-map SRAM: bank from the port controller's g_bank[B]
  function automatic int attach_map(string path);
    int bank;
    bank = number_after(path, "g_bank[");
    if (bank < 0 || bank >= MAP_KEYS) begin
      mark_unreadable(path);
      return -1;
    end
    map_attached[bank]++;
    map_writes[bank] = 0;
    return bank;
  endfunction

  function automatic void accum_write(int key, logic [7:0] address, logic [63:0] data);
    if (key < 0 || key >= ACCUM_KEYS)
      return;
    accum_words[key][address] = data;
    accum_writes[key]++;
  endfunction

  function automatic void map_write(int key, logic [7:0] address, logic [127:0] data);
    if (key < 0 || key >= MAP_KEYS)
      return;
    map_words[key][address] = data;
    map_writes[key]++;
  endfunction

endpackage
