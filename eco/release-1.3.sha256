90372fffc582ee7d23427a22fb4a951af9e5fadf55309a1aebe2461cf37f5e4c  build/flow/final.def
