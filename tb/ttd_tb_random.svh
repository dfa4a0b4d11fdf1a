// Bench random numbers

// Own generator, so that a seed gives the same traffic in every simulator
class random_source;
  longint unsigned state;

  function new(int seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(next());
  endfunction

  function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function int range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(next() % span);
  endfunction
endclass
