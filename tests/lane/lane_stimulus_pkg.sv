// Windows and bases for the lane tests
package lane_stimulus_pkg;
  import lane_model::*;

  // Random values, uniform within the magnitude and saturated to the part width
  function automatic logic [11:0] random_sample(int magnitude);
    int value;
    value = int'($urandom_range(2 * magnitude, 0)) - magnitude;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value);
  endfunction

  function automatic logic [17:0] random_part(int magnitude);
    int value;
    value = int'($urandom_range(2 * magnitude, 0)) - magnitude;
    if (value > 131071) value = 131071;
    if (value < -131072) value = -131072;
    return 18'(value);
  endfunction

  function automatic window_t random_window(int magnitude);
    window_t result;
    for (int index = 0; index < 16; index++) begin
      result[12*index +: 12] = random_sample(magnitude);
    end
    return result;
  endfunction

  function automatic basis_t random_basis(int magnitude);
    basis_t result;
    for (int index = 0; index < 16; index++) begin
      result[18*index +: 18] = random_part(magnitude);
    end
    return result;
  endfunction

  // The same I and Q in every element
  function automatic window_t constant_window(int value_i, int value_q);
    window_t result;
    for (int index = 0; index < 8; index++) begin
      result[24*index +: 24] = {12'(value_q), 12'(value_i)};
    end
    return result;
  endfunction

  function automatic basis_t constant_basis(int value_i, int value_q);
    basis_t result;
    for (int index = 0; index < 8; index++) begin
      result[36*index +: 36] = {18'(value_q), 18'(value_i)};
    end
    return result;
  endfunction

endpackage
