# Port budget
set budget 4.0
