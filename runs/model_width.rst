===================================
FFT width from the bit-true model
===================================

Run: ``python3 model/snr_table.py`` at commit ``d1cc8a5``, the bit-true model at every legal
FFT_WIDTH on seven input classes and three chirp sets (the table is in "Scarp-FPE numerics").

The plan carried 16 bits. At 16 the model missed 60 dB on four of the required classes, and
the first integrated bench runs agreed bit for bit (``workload`` amplitude frame 57.1 dB,
``single`` 56.0 dB, ``snr_corner`` 58.8 and 59.6 dB). The cause is the store rule, which keeps
every pass's results below the coherent bound of its line sums, so spread lines are stored
about 3.5 bits below full scale, and below 17 bits the pre-FFT multiplier also drops bits of
every stored sample.

.. list-table:: Worst SNR of the required classes
   :header-rows: 1

   * - FFT_WIDTH
     - 14
     - 15
     - 16
     - 17
     - 18
   * - worst required class (dB)
     - 45.5
     - 51.2
     - 55.8
     - 61.3
     - 62.6

FFT_WIDTH was set to 18, the only width with at least 2 dB of margin on every required class.
The synthesis at every width is far above 50,000 cells (see "First synthesis"), so the
width rule comes down to the SNR bound. With 18 bits every bench run passes its SNR check
(``workload`` 64.5 dB worst, ``single`` 62.7 dB, ``snr_corner`` 65.2 dB).

Not met: the phase-only focusing hologram, an extra class, reaches 49.9 dB at 18 bits. Its
limit of about 56 dB is set by the 16-bit output rounding of a field with one full-scale sample
and a spread background, whatever the width, so it is listed as a limit of the output format.
