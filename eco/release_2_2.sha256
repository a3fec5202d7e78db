cc6466de4368e973176bcfe110302ca12fc0144386f97b46e28eb496f1df5b59  build/flow/final/cde.def
716f794833a9d13668426a4892a5b6b547332e14088b75a3e0884ca853e2fd12  build/flow/final/cde.v
