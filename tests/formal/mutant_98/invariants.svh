// -----------------------------------------------------------------------------
// invariants.svh : pass and hold invariants of the pixel path
// -----------------------------------------------------------------------------
// Included at the end of the proof copy of the pixel path, after the register
// reference_last, which loads as the unmutated hold_last.

  // ---------------------------------------------------------------------------
  // Pass contract
  // ---------------------------------------------------------------------------
  logic pass_open;

  pass_contract u_contract (
    .clk        (clk),
    .rst        (rst),
    .pass_start (pass_start),
    .pass_done  (pass_done),
    .pass_open  (pass_open)
  );

  // ---------------------------------------------------------------------------
  // Pipeline occupancy
  // ---------------------------------------------------------------------------
  logic        input_idle;
  logic        upstream_empty;
  logic        downstream_empty;
  logic [4:0]  in_flight;
  logic [14:0] buffer_valid;
  logic [14:0] buffer_last;
  logic [3:0]  buffer_youngest;

  assign input_idle       = !streaming && !s_tready && (prefetch == 3'd0);
  assign upstream_empty   = !input_valid && !term_valid && !pixel_valid && !stat_valid;
  assign downstream_empty = !hold_valid && !error_valid && !step_valid && !update_valid
                            && (buffer_count == 4'd0) && !m_tvalid;
  assign in_flight        = 5'(input_valid) + 5'(term_valid) + 5'(pixel_valid) + 5'(hold_valid)
                            + 5'(error_valid) + 5'(step_valid) + 5'(update_valid)
                            + 5'(buffer_count) + 5'(m_tvalid);
  assign buffer_youngest  = (buffer_write == 4'd0) ? 4'd14 : buffer_write - 4'd1;

  always_comb begin
    for (int entry = 0; entry < 15; entry++) begin
      buffer_valid[entry] = 4'((entry + 15 - buffer_read) % 15) < buffer_count;
      buffer_last[entry]  = buffer_memory[entry].last;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  // Every beat behind a frame's last beat would belong to the next pass, so a
  // stage that holds the last beat has nothing upstream of it.
  always_comb begin
    assert (active -> pass_open);
    assert (pass_open -> (active || pass_done));
    assert (!pass_open -> (input_idle && upstream_empty && downstream_empty));
    assert (prefetch <= 3'd4);
    assert ((prefetch != 3'd0) -> (!streaming && !s_tready));
    assert (s_tready -> streaming);
    assert (!correct -> (downstream_empty && !pixel_valid && (outstanding == 5'd0)));
    assert (correct -> (!stat_valid && (outstanding == in_flight)));
    assert (outstanding <= 5'd16);
    assert ((buffer_read <= 4'd14) && (buffer_write <= 4'd14) && (buffer_count <= 4'd15));
    assert (buffer_write == 4'((buffer_read + buffer_count) % 15));

    assert (input_tag.last -> input_tag.row_end);
    assert (term_tag.last -> term_tag.row_end);
    assert (pixel_tag.last -> pixel_tag.row_end);
    assert (reference_last -> hold_row_end);

    assert ((input_valid && input_tag.last) -> input_idle);
    assert ((term_valid && term_tag.last) -> (input_idle && !input_valid));
    assert (((pixel_valid || stat_valid) && pixel_tag.last)
            -> (input_idle && !input_valid && !term_valid));
    assert ((hold_valid && reference_last) -> (input_idle && upstream_empty && hold_row_end));
    assert ((error_valid && error_tag[2]) -> (input_idle && upstream_empty && !hold_valid));
    assert ((step_valid && step_tag[2])
            -> (input_idle && upstream_empty && !hold_valid && !error_valid));
    assert ((update_valid && update_entry.last)
            -> (input_idle && upstream_empty && !hold_valid && !error_valid && !step_valid));
    for (int entry = 0; entry < 15; entry++) begin
      assert ((buffer_valid[entry] && buffer_last[entry])
              -> (input_idle && upstream_empty && !hold_valid && !error_valid && !step_valid
                  && !update_valid && (4'(entry) == buffer_youngest)));
    end
    assert ((m_tvalid && output_frame_last)
            -> (input_idle && upstream_empty && !hold_valid && !error_valid && !step_valid
                && !update_valid && (buffer_count == 4'd0)));

    assert (hold_valid -> (hold_last == reference_last));
    assert ((hold_valid && !pixel_valid) -> (pixel_tag.last == reference_last));

    // The claim: where hold_last is read, it holds the unmutated value
    assert (hold_fire -> (hold_last == reference_last));
  end
