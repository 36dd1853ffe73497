// ============================================================================
// capture_pkg.sv : default DELAYF taps of the ADC inputs
// ============================================================================

package capture_pkg;

    // Defaults of the input timing budget, in 25 ps taps
    localparam int         BRIDGE_ADC    = 2;
    localparam logic [6:0] TAP_INSERTION = 7'd40;
    localparam logic [6:0] TAP_BRIDGE    = 7'd10;

    function automatic logic [6:0] tap_default(input bit bridge);
        return bridge ? TAP_INSERTION + TAP_BRIDGE : TAP_INSERTION;
    endfunction

endpackage
