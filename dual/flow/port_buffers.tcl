# port buffers of the derivative: the grade's, with each output's buffer driving its port alone

source base/g900/flow/port_buffers.tcl
