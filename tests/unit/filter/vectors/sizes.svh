// -----------------------------------------------------------------------------
// sizes.svh : vector sizes, written by gen_vectors.py
// -----------------------------------------------------------------------------

localparam int BASE     = 32'hffffec78;
localparam int SAMPLES  = 17706;
localparam int PAIRS    = 25;
localparam int BEATS    = 6647;
localparam int OVERRUNS = 7;
localparam int REACH    = 1900;
