# laypnr's repair leaves out its crosstalk cures, which no limit of the design asks for. On global
# routes they rebuild the long nets into and over the partitions as chains of small buffers, several
# hundred ps slower than the repeaters that they replace.
set_signoff_parts -noise_cures 0
