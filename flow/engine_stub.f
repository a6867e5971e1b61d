flow/engine_stub.sv
