`verilator_config
// field and code constants are shared by the encoder and the decoder, each uses a few
lint_off -rule UNUSEDPARAM -file "*/bch_constants.svh"
lint_off -rule UNUSEDPARAM -file "*/bch_pkg.sv"
// the stage functions of the decoder lane read only the fields that they test
lint_off -rule UNUSEDSIGNAL -file "*/bch_decoder.sv" -match "*function variable*: 's'*"
// the check pass watches only the top bits of its remainders
lint_off -rule UNUSEDSIGNAL -file "*/bch_decoder.sv" -match "*'check_remainders'*"
