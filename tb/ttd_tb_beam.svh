// Floating-point overlap-save beam

class beam_reference;
  real frame_re[CHANNELS][FFT_SIZE];
  real frame_im[CHANNELS][FFT_SIZE];
  real coef_re[CHANNELS][FFT_SIZE];
  real coef_im[CHANNELS][FFT_SIZE];
  int delay[CHANNELS];
  real beam_re[BLOCK];
  real beam_im[BLOCK];
  real cosine[FFT_SIZE];
  real sine[FFT_SIZE];

  function new();
    for (int m = 0; m < FFT_SIZE; m++) begin
      cosine[m] = $cos(2.0 * PI * m / FFT_SIZE);
      sine[m] = $sin(2.0 * PI * m / FFT_SIZE);
    end
  endfunction

  // The loops stay rolled: unrolled, they add megabytes of C++ to the Verilator build.
  function void compute();
    real sum_re[FFT_SIZE];
    real sum_im[FFT_SIZE];
    real x_re;
    real x_im;
    real c_re;
    real c_im;
    real angle;
    real y_re;
    real y_im;
    int signed_bin;
    int m;

    for (int k = 0; k < FFT_SIZE; k++) begin
      sum_re[k] = 0.0;
      sum_im[k] = 0.0;
    end

    // Transform, calibrate, rotate and sum each channel
    /*verilator unroll_disable*/
    for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < FFT_SIZE; k++) begin
        x_re = 0.0;
        x_im = 0.0;
        /*verilator unroll_disable*/
        for (int i = 0; i < FFT_SIZE; i++) begin
          m = (k * i) % FFT_SIZE;
          x_re += frame_re[c][i] * cosine[m] + frame_im[c][i] * sine[m];
          x_im += frame_im[c][i] * cosine[m] - frame_re[c][i] * sine[m];
        end
        x_re = x_re / 16.0;
        x_im = x_im / 16.0;

        c_re = clip(x_re * coef_re[c][k] - x_im * coef_im[c][k], 131071.0);
        c_im = clip(x_re * coef_im[c][k] + x_im * coef_re[c][k], 131071.0);

        signed_bin = (k < FFT_SIZE / 2) ? k : k - FFT_SIZE;
        angle = -2.0 * PI * signed_bin * delay[c] / 16384.0;
        sum_re[k] += clip(c_re * $cos(angle) - c_im * $sin(angle), 131071.0);
        sum_im[k] += clip(c_re * $sin(angle) + c_im * $cos(angle), 131071.0);
      end
    end

    // Inverse transform and keep outputs 16 to 63
    /*verilator unroll_disable*/
    for (int n = 0; n < BLOCK; n++) begin
      y_re = 0.0;
      y_im = 0.0;
      /*verilator unroll_disable*/
      for (int k = 0; k < FFT_SIZE; k++) begin
        m = (k * (n + OVERLAP)) % FFT_SIZE;
        y_re += sum_re[k] * cosine[m] - sum_im[k] * sine[m];
        y_im += sum_re[k] * sine[m] + sum_im[k] * cosine[m];
      end
      beam_re[n] = clip(y_re / 16.0, 32767.0);
      beam_im[n] = clip(y_im / 16.0, 32767.0);
    end
  endfunction
endclass
