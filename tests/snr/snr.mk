.PHONY: snr-weak-chirp

# frames under weak input chirps, held to the 60 dB of the requirements
snr-weak-chirp:
	SNR_BUILD=$(BUILD)/snr tests/snr/run.sh weak_chirp
