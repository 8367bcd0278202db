# SHA-256 of release 1.5's final DEF, from make gds at a fixed thread count; the next metal-only ECO starts from it
b7ae0ae5da771d9af2d2f9189575b84ee582b33a2637b12162434e2def4f45b9  build/flow/final.def
