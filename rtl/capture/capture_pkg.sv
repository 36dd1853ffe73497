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

    // Register reset of all four ADCs, ADC a lane l (FCO as 4) at 35a + 7l
    function automatic logic [139:0] tap_reset();
        logic [139:0] taps;
        for (int adc = 0; adc < 4; adc++)
            for (int lane = 0; lane < 5; lane++)
                taps[35 * adc + 7 * lane +: 7] = tap_default(adc == BRIDGE_ADC);
        return taps;
    endfunction

endpackage
