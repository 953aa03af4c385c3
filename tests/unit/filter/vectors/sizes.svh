// -----------------------------------------------------------------------------
// sizes.svh : vector sizes, written by gen_vectors.py
// -----------------------------------------------------------------------------

localparam int BASE    = 32'hffffec78;
localparam int SAMPLES = 14490;
localparam int PAIRS   = 21;
localparam int BEATS   = 5997;
