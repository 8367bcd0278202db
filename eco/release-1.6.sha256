# SHA-256 of release 1.6's final DEF, from make gds at a fixed thread count; the next metal-only ECO starts from it
ea39b717900f963f84e9740f3fa493b8e6716a7d6f026d5eaa47213d30c61272  build/flow/final.def
