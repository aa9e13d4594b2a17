# laypnr's repairs buffer nets that switching neighbours could upset, which no
# limit of this block asks for; at size that took thousands of buffers.
set_signoff_parts -noise_cures 0
