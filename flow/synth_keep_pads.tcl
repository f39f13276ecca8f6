# PADS
# Every pad belongs to the ring, also an input pad whose output the core does not read yet.
setattr -set keep 1 palmchat_bf/u_pad_*
