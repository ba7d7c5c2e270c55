// Reference model of the lane estimate, the combiner and the stitch adder
package marne_model_pkg;

    typedef logic signed [7:0] sample_t;

    // Division rounded towards minus infinity, divisor positive
    function automatic longint floor_div(input longint numerator, input longint divisor);
        longint quotient;
        quotient = numerator / divisor;
        if ((numerator % divisor != 0) && (numerator < 0))
            quotient = quotient - 1;
        return quotient;
    endfunction

    // Correlation at one lag, window zero outside 0..63
    function automatic longint correlate(input sample_t tpl [0:63], input sample_t win [0:63], input int lag);
        longint sum;
        int j;
        sum = 0;
        for (int i = 0; i < 64; i++) begin
            j = i + lag;
            if (j >= 0 && j < 64)
                sum += longint'(tpl[i]) * longint'(win[j]);
        end
        return sum;
    endfunction

    function automatic void lane_estimate(input sample_t tpl [0:63], input sample_t win [0:63],
                                          input int lags, input bit window_invalid,
                                          output int offset, output logic [1:0] flags);
        longint c [-32:31];
        int low_lag;
        int high_lag;
        int peak_lag;
        longint c_minus;
        longint c_zero;
        longint c_plus;
        longint num;
        longint den;
        longint quotient;
        int fraction;

        low_lag = -lags / 2;
        high_lag = lags / 2 - 1;

        // peak, ties to the smallest lag
        peak_lag = low_lag;
        for (int lag = low_lag; lag <= high_lag; lag++) begin
            c[lag] = correlate(tpl, win, lag);
            if (c[lag] > c[peak_lag])
                peak_lag = lag;
        end

        // three-point fit
        fraction = 0;
        flags = 2'b00;
        if (peak_lag == low_lag || peak_lag == high_lag) begin
            flags[0] = 1'b1;
        end else begin
            c_minus = c[peak_lag - 1];
            c_zero = c[peak_lag];
            c_plus = c[peak_lag + 1];
            num = c_plus - c_minus;
            den = 2 * (2 * c_zero - c_minus - c_plus);
            if (den != 0) begin
                quotient = (32 * (num < 0 ? -num : num)) / den;
                fraction = int'((quotient + 1) >> 1);
                if (num < 0)
                    fraction = -fraction;
            end
        end

        flags[1] = window_invalid;
        offset = 16 * peak_lag + fraction;
    endfunction

    function automatic void combine(input int offsets [0:7], output int mean, output int phase,
                                    output int shifts [0:7]);
        longint sum;
        sum = 0;
        for (int b = 0; b < 8; b++)
            sum += longint'(offsets[b]);
        mean = int'(floor_div(sum + 4, 8));
        phase = mean & 15;
        for (int b = 0; b < 8; b++)
            shifts[b] = int'(floor_div(longint'(offsets[b]) - longint'(phase) + 8, 16));
    endfunction

    function automatic int stitch(input sample_t records [0:7][0:511], input int shifts [0:7], input int n);
        int sum;
        int k;
        sum = 0;
        for (int b = 0; b < 8; b++) begin
            k = n + shifts[b];
            if (k >= 0 && k < 512)
                sum += int'(records[b][k]);
        end
        return sum;
    endfunction

endpackage
