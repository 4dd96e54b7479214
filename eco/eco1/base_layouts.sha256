8415013934da2e2f5917fe63b78469fb14b4f227dfe24bdad05571eea0fe6250  build/bfw_engine/final.def
5f48db4a22a296bd244dda17bcebf7dccab1585016e1dcfb97a46f27db3ec71e  build/bfw_engine_1g25/final.def
