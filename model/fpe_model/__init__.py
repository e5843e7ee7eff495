from .chirp import Chirp, cordic, phase_table, phasor_table, quadratic_chirp
from .engine import Config, FrameResult, clog2, drain_shift, mag_est, run_frame, store_shift
from .fft import bitrev7, fft128
from .reference import reference, snr_db
