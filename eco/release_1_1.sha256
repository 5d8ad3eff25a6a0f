dfd65fd44c982b3a14df7fa59408953be6dfdcb6095a3f085c704a81c0c67099  6_final.def
74bef1a611ca4a2cab6c5a7f2e5b3ebdef2fee5df840f8647cd9abd45c0a4f5d  6_final.v
