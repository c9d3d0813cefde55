39765e29379669760451f4e38fe1a41f6236fcc29f6d971dc295856b5dae6350  build/final/fethiye_et.gds
7c9cd93a9fcb45d934e5790b0ad7f9c55ce75e8a4b244e38bffce56c0e4413c7  build/final/fethiye_et.def
e0a0619229e644326eb667331474bb31fb9afb75db7b8cc72949ee8edd2ce97b  build/final/fethiye_et.odb
ef547dca64884f5b7d4c232ed02f0ab93c47594e36667cae251356fc49d8d8ac  build/views/fethiye_et.v
