# Port buffers and repair buffers are added after the power grid, so their
# supply pins are joined to VDD and VSS here.
global_connect
