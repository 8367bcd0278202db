# SHA-256 of release 1.5's final DEF, from make gds at a fixed thread count; the next metal-only ECO starts from it
3a22cb9f473b1eaf6549e1e14b8bfbbc3f94e133dab07532b6312b124538a194  build/flow/final.def
