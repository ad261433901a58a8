// Bit-exact reference arithmetic of one result pixel.
package nae_model;

    localparam int HEADS = 4;
    localparam int CHANNELS = 8;
    localparam int SPAN = 7;
    localparam int NEIGHBORS = SPAN * SPAN;

    typedef logic [255:0] pixel_t;
    typedef logic [63:0] slice_t;
    typedef pixel_t window_t [NEIGHBORS];
    typedef slice_t head_window_t [NEIGHBORS];

    // The arithmetic is in static functions of a class so that a simulator compiles
    // each function once instead of inlining and unrolling it at every call.
    class reference;

        // WINDOW

        static function automatic int window_start(int position, int size);
            int start;
            start = position - 3;
            if (start < 0) start = 0;
            if (start > size - SPAN) start = size - SPAN;
            return start;
        endfunction

        // CHANNEL ACCESS

        static function automatic int channel(slice_t slice, int c);
            byte value;
            value = slice[8*c +: 8];
            return int'(value);
        endfunction

        static function automatic slice_t head_slice(pixel_t pixel, int h);
            return pixel[64*h +: 64];
        endfunction

        // SCORES

        static function automatic int dot_product(slice_t query, slice_t key);
            int sum;
            sum = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                sum += channel(query, c) * channel(key, c);
            end
            return sum;
        endfunction

        static function automatic int scaled_score(int dot, int score_scale);
            int product;
            product = dot * score_scale;
            return product >>> 6;
        endfunction

        // EXPONENT

        static function automatic int exponent_base(int segment);
            case (segment)
                0: return 32768;
                1: return 27554;
                2: return 23170;
                default: return 19484;
            endcase
        endfunction

        static function automatic int exponent_slope(int segment);
            case (segment)
                0: return 1303;
                1: return 1096;
                2: return 922;
                default: return 775;
            endcase
        endfunction

        static function automatic int exponent_weight(int difference);
            int octave;
            int fraction;
            int segment;
            int step;
            octave = difference >> 4;
            fraction = difference & 15;
            segment = fraction >> 2;
            step = fraction & 3;
            if (octave >= 16) return 0;
            return (exponent_base(segment) - exponent_slope(segment) * step) >> octave;
        endfunction

        // NORMALIZATION

        static function automatic int reciprocal(int sum);
            return (1 << 30) / sum;
        endfunction

        static function automatic logic [7:0] requantize(longint accumulator, int inverse,
                                                         int out_scale);
            longint product;
            longint rounded;
            product = accumulator * longint'(inverse) * longint'(out_scale);
            rounded = (product + (longint'(1) <<< 36)) >>> 37;
            if (rounded > 127) return 8'h7f;
            if (rounded < -128) return 8'h80;
            return rounded[7:0];
        endfunction

        // ONE HEAD

        static function automatic slice_t head_result(slice_t query, head_window_t keys,
                                                      head_window_t values, int score_scale,
                                                      int out_scale);
            int score [NEIGHBORS];
            int weight [NEIGHBORS];
            int maximum;
            int sum;
            int inverse;
            longint accumulator;
            slice_t result;

            for (int j = 0; j < NEIGHBORS; j++) begin
                score[j] = scaled_score(dot_product(query, keys[j]), score_scale);
            end

            maximum = score[0];
            for (int j = 1; j < NEIGHBORS; j++) begin
                if (score[j] > maximum) maximum = score[j];
            end

            sum = 0;
            for (int j = 0; j < NEIGHBORS; j++) begin
                weight[j] = exponent_weight(maximum - score[j]);
                sum += weight[j];
            end
            inverse = reciprocal(sum);

            for (int c = 0; c < CHANNELS; c++) begin
                accumulator = 0;
                for (int j = 0; j < NEIGHBORS; j++) begin
                    accumulator += longint'(weight[j]) * longint'(channel(values[j], c));
                end
                result[8*c +: 8] = requantize(accumulator, inverse, out_scale);
            end
            return result;
        endfunction

        // ONE PIXEL

        static function automatic pixel_t pixel_result(pixel_t query, window_t keys,
                                                       window_t values, int score_scale,
                                                       int out_scale);
            head_window_t key_slices;
            head_window_t value_slices;
            pixel_t result;
            for (int h = 0; h < HEADS; h++) begin
                for (int j = 0; j < NEIGHBORS; j++) begin
                    key_slices[j] = head_slice(keys[j], h);
                    value_slices[j] = head_slice(values[j], h);
                end
                result[64*h +: 64] = head_result(head_slice(query, h), key_slices, value_slices,
                                                 score_scale, out_scale);
            end
            return result;
        endfunction

    endclass

endpackage
