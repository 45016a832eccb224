//------------------------------------------------------------------------------
// srt_model.sv  Reference model of the sort unit
//------------------------------------------------------------------------------

package srt_model_pkg;

  //----------------------------------------------------------------------------
  // Sizes
  //----------------------------------------------------------------------------

  localparam int RECORD_BYTES     = 100;
  localparam int KEY_BYTES        = 10;
  localparam int BEAT_BYTES       = 64;
  localparam int CELLS_PER_ROW    = 26;
  localparam int TILE_COUNT_MAX   = 8;
  localparam int TILE_COUNT_RESET = 8;
  localparam int STATUS_CLEAR     = 15;

  typedef bit [8*RECORD_BYTES-1:0] record_bits_t;
  typedef bit [8*BEAT_BYTES-1:0]   beat_data_t;
  typedef bit [BEAT_BYTES-1:0]     beat_keep_t;

  typedef struct packed {
    beat_data_t data;
    beat_keep_t keep;
    bit         last;
  } output_beat_t;

  //----------------------------------------------------------------------------
  // Helpers
  //----------------------------------------------------------------------------

  // Byte count of a tlast beat: the run of ones in tkeep from bit 0
  function automatic int keep_count(beat_keep_t keep);
    int count;
    count = 0;
    while (count < BEAT_BYTES && keep[count])
      count++;
    return count;
  endfunction

  function automatic beat_keep_t leading_ones(int count);
    beat_keep_t keep;
    keep = '0;
    for (int k = 0; k < count && k < BEAT_BYTES; k++)
      keep[k] = 1'b1;
    return keep;
  endfunction

  function automatic bit [79:0] record_key(record_bits_t bytes);
    bit [79:0] key;
    for (int k = 0; k < KEY_BYTES; k++)
      key[79-8*k -: 8] = bytes[8*k +: 8];
    return key;
  endfunction

  //----------------------------------------------------------------------------
  // One record of the run being filled
  //----------------------------------------------------------------------------

  class srt_record;
    record_bits_t bytes;
    bit [79:0]    key;
    int           tile;
    int           arrival;

    function new(record_bits_t bytes, int tile, int arrival);
      this.bytes   = bytes;
      this.key     = record_key(bytes);
      this.tile    = tile;
      this.arrival = arrival;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Unit model, fed with accepted input beats
  //----------------------------------------------------------------------------

  class srt_model;
    int           tile_count;
    bit           err_partial;
    bit           err_count;
    bit           job_open;
    int           records_accepted;
    int           records_dropped;
    int           runs_closed;
    output_beat_t expected[$];
    int           run_sizes[$];

    protected record_bits_t assembly;
    protected int           assembly_count;
    protected srt_record    run[$];

    function new();
      reset();
    endfunction

    function void reset();
      tile_count       = TILE_COUNT_RESET;
      err_partial      = 1'b0;
      err_count        = 1'b0;
      job_open         = 1'b0;
      records_accepted = 0;
      records_dropped  = 0;
      runs_closed      = 0;
      assembly         = '0;
      assembly_count   = 0;
      expected.delete();
      run_sizes.delete();
      run.delete();
    endfunction

    function int run_length();
      return tile_count * CELLS_PER_ROW;
    endfunction

    function int pending_bytes();
      return assembly_count;
    endfunction

    function int run_fill();
      return run.size();
    endfunction

    // Dealing restarts at tile 0 for the first record of every run
    virtual function int deal_tile(int index);
      return index % tile_count;
    endfunction

    // Output order: key ascending, then tile ascending, then arrival
    virtual function bit precedes(srt_record first, srt_record second);
      if (first.key != second.key)
        return first.key < second.key;
      if (first.tile != second.tile)
        return first.tile < second.tile;
      return first.arrival < second.arrival;
    endfunction

    // Input beat
    function void put_beat(beat_data_t data, beat_keep_t keep, bit last, bit user);
      int count;

      if (user) begin
        drop_partial();
        close_run();
        count = int'(data[3:0]);
        // The clear beat's own dropped bytes are cleared with the rest
        if (count == STATUS_CLEAR) begin
          err_partial = 1'b0;
          err_count   = 1'b0;
        end else if (count >= 1 && count <= TILE_COUNT_MAX)
          tile_count = count;
        else
          err_count = 1'b1;
        job_open = 1'b0;
        return;
      end

      count = last ? keep_count(keep) : BEAT_BYTES;
      for (int k = 0; k < count; k++) begin
        assembly[8*assembly_count +: 8] = data[8*k +: 8];
        assembly_count++;
        if (assembly_count == RECORD_BYTES) begin
          add_record(assembly);
          assembly       = '0;
          assembly_count = 0;
        end
      end

      if (last) begin
        drop_partial();
        close_run();
        job_open = 1'b0;
      end else begin
        job_open = 1'b1;
      end
    endfunction

    protected function void drop_partial();
      if (assembly_count != 0) begin
        err_partial = 1'b1;
        records_dropped++;
      end
      assembly       = '0;
      assembly_count = 0;
    endfunction

    protected function void add_record(record_bits_t bytes);
      srt_record record;
      record = new(bytes, deal_tile(run.size()), run.size());
      run.push_back(record);
      records_accepted++;
      if (run.size() == run_length())
        close_run();
    endfunction

    // Run close
    // A close with no record since the previous close produces nothing.
    protected function void close_run();
      srt_record    sorted[$];
      srt_record    record;
      output_beat_t beat;
      int           total;
      int           beats;
      int           position;
      int           place;

      if (run.size() == 0)
        return;

      foreach (run[i]) begin
        record = run[i];
        place  = sorted.size();
        while (place > 0 && precedes(record, sorted[place-1]))
          place--;
        sorted.insert(place, record);
      end

      total = sorted.size() * RECORD_BYTES;
      beats = (total + BEAT_BYTES - 1) / BEAT_BYTES;
      for (int b = 0; b < beats; b++) begin
        beat.data = '0;
        for (int k = 0; k < BEAT_BYTES; k++) begin
          position = b * BEAT_BYTES + k;
          if (position < total)
            beat.data[8*k +: 8] = sorted[position / RECORD_BYTES].bytes[8*(position % RECORD_BYTES) +: 8];
        end
        beat.last = (b == beats - 1);
        beat.keep = beat.last ? leading_ones(total - b * BEAT_BYTES) : '1;
        expected.push_back(beat);
      end

      run_sizes.push_back(sorted.size());
      runs_closed++;
      run.delete();
    endfunction
  endclass

endpackage
