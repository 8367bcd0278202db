# SHA-256 of release 1.6's final DEF, from make gds at a fixed thread count; the next metal-only ECO starts from it
cd201fe80de0c37290a3a1e17b31d2997a434999e528128baef8afc728e54733  build/flow/final.def
