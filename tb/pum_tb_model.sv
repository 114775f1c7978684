package pum_tb_model;

  localparam int TOWERS = 32;
  localparam int SATURATED = 511;
  localparam int BINS = pum_pkg::PHI_BINS;

  function automatic int tower_of(logic [287:0] ring, int i);
    return int'(ring[9*i +: 9]);
  endfunction

  function automatic logic [287:0] ring_with_tower(logic [287:0] ring, int i, int value);
    logic [287:0] result;
    result = ring;
    result[9*i +: 9] = 9'(value);
    return result;
  endfunction

  // a masked tower enters the input register as 0
  function automatic logic [287:0] masked_ring(logic [287:0] ring, logic [31:0] mask);
    logic [287:0] result;

    result = ring;
    for (int i = 0; i < TOWERS; i++)
      if (mask[i])
        result[9*i +: 9] = '0;
    return result;
  endfunction

  // median in half counts
  function automatic int ring_median(logic [287:0] ring);
    int ranked [32];
    int count;
    int key;
    int j;

    count = (BINS == 16) ? 16 : 32;
    for (int i = 0; i < count; i++)
      ranked[i] = (BINS == 16) ? tower_of(ring, 2*i) + tower_of(ring, 2*i + 1) : tower_of(ring, i);

    // insertion sort, smallest first
    for (int i = 1; i < count; i++) begin
      key = ranked[i];
      j = i - 1;
      while (j >= 0) begin
        if (ranked[j] <= key)
          break;
        ranked[j + 1] = ranked[j];
        j--;
      end
      ranked[j + 1] = key;
    end

    if (BINS == 16)
      return (ranked[7] + ranked[8]) >> 1;
    return ranked[15] + ranked[16];
  endfunction

  // density in eighths of a count
  function automatic int ring_density(int previous, int own, int next);
    return previous + 2 * own + next;
  endfunction

  function automatic int ring_pileup(int density, int weight);
    return (density * weight + 512) >> 10;
  endfunction

  function automatic logic [287:0] subtracted_ring(logic [287:0] ring, int pileup);
    logic [287:0] result;
    int value;

    for (int i = 0; i < TOWERS; i++) begin
      value = tower_of(ring, i);
      if (value != SATURATED)
        value = (value > pileup) ? value - pileup : 0;
      result[9*i +: 9] = 9'(value);
    end
    return result;
  endfunction

  function automatic int saturated_towers(logic [287:0] ring);
    int count;

    count = 0;
    for (int i = 0; i < TOWERS; i++)
      if (tower_of(ring, i) == SATURATED)
        count++;
    return count;
  endfunction

  function automatic int first_difference(logic [287:0] a, logic [287:0] b);
    for (int i = 0; i < TOWERS; i++)
      if (a[9*i +: 9] !== b[9*i +: 9])
        return i;
    return -1;
  endfunction

endpackage
