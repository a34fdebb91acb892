# file: rtl/record_fifo.v
# run: wave_number
# Bit 52 of the record FIFO's output register stuck at 0: bit 26 of the waveform number, which
# only 2^26 waveforms reach. The sign-off command's full draw takes this mutant. wave_number must
# fail on it, since it preloads the waveform counter below bit 26 and below the wrap.
s/output_data <= {read_high\[25:0\], read_low};/output_data <= {read_high[25:0], read_low} \& ~(58'd1 << 52);/
